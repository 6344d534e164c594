# Late change of the top level

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(LAYOUT_BUILD)/wigtown_lsu_eco
ECO_RESULTS := $(ECO_BUILD)/work/results/asap7/wigtown_lsu/base
ECO_REPORTS := $(ECO_BUILD)/work/reports/asap7/wigtown_lsu/base

# Start from the base's routed and repaired database, whatever layout it holds
ECO_START ?= $(TOP_BUILD)/repair.odb
ECO_START_DEF ?= $(TOP_BUILD)/repair.def
# The base's extracted wires, for the timing of the late change's first edits
ECO_START_SPEF ?= $(TOP_BUILD)/final.spef
ECO_FUNC_SDC := $(ECO_BUILD)/wigtown_lsu_func.sdc
ECO_SHIFT_SDC := $(ECO_BUILD)/wigtown_lsu_shift.sdc

# Return port buffers: how far each may move (um) toward the corridor, and
# the cell that drives the corridor run (derived in the floorplan document)
ECO_BUFFER_STEP := 5
ECO_BUFFER_CELL := BUFx6f_ASAP7_75t_R
# Rounds of timing repair on the routed late change (tools/eco_repair.tcl)
ECO_REPAIR_ROUNDS := 2
# How much farther from its endpoint, in um, a late operand path may run
# than the nearest cell before it, before the cells after that one are
# copied to the endpoint
ECO_CLONE_REACH := 20
ECO_SETTINGS := $(LAYOUT_SETTINGS) buffer_step=$(ECO_BUFFER_STEP) buffer_cell=$(ECO_BUFFER_CELL) \
	repair_rounds=$(ECO_REPAIR_ROUNDS) clone_reach=$(ECO_CLONE_REACH)

# Run the stock flow in the late change's own work folder
eco_flow = $(call layout_flow,wigtown_lsu,WORK_HOME=$(ECO_BUILD)/work WIGTOWN_LSU_SDC=$(ECO_FUNC_SDC) $(1))

.PHONY: eco-top eco-route eco-constraints eco-timing eco-timing-base eco-share eco-share-bad
.PHONY: check-corridor-eco check-corridor-eco-bad

eco-top: $(ECO_BUILD)/final.done
eco-route: $(ECO_BUILD)/route.done
eco-constraints: $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)

# Constraints by mode
# Functional mode takes the late change's budgets as a patch on the base's
# constraints. Scan shift keeps every port at 40% of its clock, as before.
$(ECO_FUNC_SDC): $(LAYOUT_ROOT)/constraints/wigtown_lsu_func.sdc $(ECO_ROOT)/eco/wigtown_lsu_func.sdc.patch
	@mkdir -p $(@D)
	patch --quiet --output=$@.new $< $(ECO_ROOT)/eco/wigtown_lsu_func.sdc.patch
	mv $@.new $@

$(ECO_SHIFT_SDC): $(LAYOUT_ROOT)/constraints/wigtown_lsu_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# Pins, port buffers, incremental route, threshold repair and fill on the
# base's database
$(ECO_BUILD)/route.inputs: layout-force $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
	$(call content_stamp,$(ECO_START) $(ECO_START_SPEF) $(ECO_FUNC_SDC) $(ECO_ROOT)/eco/wigtown_lsu_eco.tcl $(ECO_ROOT)/tools/eco_repair.tcl $(ECO_ROOT)/tools/eco_corridor.tcl $(call stage_hooks,wigtown_lsu,final),$(ECO_SETTINGS))

$(ECO_BUILD)/route.done: $(ECO_BUILD)/route.inputs
	rm -rf $(ECO_BUILD)/work
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call eco_flow,run RUN_SCRIPT=$(ECO_ROOT)/eco/wigtown_lsu_eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_START_ODB=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_FUNC_SDC=$(ECO_FUNC_SDC) ECO_BUFFER_STEP=$(ECO_BUFFER_STEP) ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_CLONE_REACH=$(ECO_CLONE_REACH) \
		ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_SDC=$(ECO_RESULTS)/5_route.sdc ECO_REPORT=$(ECO_BUILD)/eco.rpt)
	cp $(ECO_RESULTS)/5_route.odb $(ECO_BUILD)/route.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_BUILD)/route.sdc
	$(call eco_flow,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/export_def.tcl \
		LAYOUT_ODB=$(ECO_BUILD)/route.odb LAYOUT_DEF=$(ECO_BUILD)/route.def RUN_LOG_NAME_STEM=export_route)
	touch $@

# Metal fill, extraction, the final database and the GDS, as the base's
# final stage makes them
$(ECO_BUILD)/final.done: $(ECO_BUILD)/route.done
	$(call eco_flow,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for kind in odb def v spef sdc gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_BUILD)/final.$$kind; done
	touch $@

# Worst slack of the port groups at SS, and the return outputs' slew against
# the kit's 320 ps limit, of the late change and of the base
ECO_SLEW_LIMIT := 320
eco-timing: $(ECO_BUILD)/final.done
	$(call eco_flow,run RUN_SCRIPT=$(ECO_ROOT)/eco/port_timing.tcl RUN_LOG_NAME_STEM=port_timing \
		LAYOUT_ODB=$(ECO_BUILD)/final.odb LAYOUT_SDC=$(ECO_FUNC_SDC) LAYOUT_SPEF=$(ECO_BUILD)/final.spef \
		LAYOUT_REPORT=$(ECO_BUILD)/port_timing.txt LAYOUT_SLEW_LIMIT=$(ECO_SLEW_LIMIT))
	cat $(ECO_BUILD)/port_timing.txt

eco-timing-base: $(ECO_FUNC_SDC)
	$(call eco_flow,run RUN_SCRIPT=$(ECO_ROOT)/eco/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_base \
		LAYOUT_ODB=$(TOP_BUILD)/final.odb LAYOUT_SDC=$(WIGTOWN_LSU_SDC) LAYOUT_SPEF=$(TOP_BUILD)/final.spef \
		LAYOUT_REPORT=$(ECO_BUILD)/port_timing_base.txt LAYOUT_SLEW_LIMIT=$(ECO_SLEW_LIMIT))
	$(call eco_flow,run RUN_SCRIPT=$(ECO_ROOT)/eco/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_base_half \
		LAYOUT_ODB=$(TOP_BUILD)/final.odb LAYOUT_SDC=$(ECO_FUNC_SDC) LAYOUT_SPEF=$(TOP_BUILD)/final.spef \
		LAYOUT_REPORT=$(ECO_BUILD)/port_timing_base_half.txt LAYOUT_SLEW_LIMIT=$(ECO_SLEW_LIMIT))
	cat $(ECO_BUILD)/port_timing_base.txt $(ECO_BUILD)/port_timing_base_half.txt

# Share of added and moved cells
# The partition DEFs are the partition's own layout before and after; the
# late change builds no partition, so both are its final DEF unless a
# revised partition is named.
ECO_SLICE_BASE_DEF ?= $(SLICE_BUILD)/final.def
ECO_SLICE_DEF ?= $(SLICE_BUILD)/final.def
eco_share = $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/eco_share --base $(ECO_START_DEF) --eco $(1) \
	--slice-base $(ECO_SLICE_BASE_DEF) --slice-eco $(ECO_SLICE_DEF)

eco-share: $(ECO_BUILD)/final.done
	$(call eco_share,$(ECO_BUILD)/final.def)

# Show that the share check fails on a top with too many moved cells and on
# a moved partition
eco-share-bad: $(ECO_BUILD)/final.done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/eco_share_bad_def.py cells $(ECO_BUILD)/final.def $(ECO_BUILD)/share_bad_cells.def
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/eco_share_bad_def.py partition $(ECO_BUILD)/final.def $(ECO_BUILD)/share_bad_partition.def
	if $(call eco_share,$(ECO_BUILD)/share_bad_cells.def) > $(ECO_BUILD)/share_bad_cells.log; \
	then cat $(ECO_BUILD)/share_bad_cells.log; echo "eco_share passed a top with too many moved cells"; exit 1; fi
	grep "FAIL  top" $(ECO_BUILD)/share_bad_cells.log
	if $(call eco_share,$(ECO_BUILD)/share_bad_partition.def) > $(ECO_BUILD)/share_bad_partition.log; \
	then cat $(ECO_BUILD)/share_bad_partition.log; echo "eco_share passed a moved partition"; exit 1; fi
	grep "FAIL  u_slice_nw" $(ECO_BUILD)/share_bad_partition.log
	echo "eco_share rejected both bad inputs, as it should"

# Corridor of the late change
# The blockages come from the base's routed DEF, and only the return outputs
# may run inside them.
check-corridor-eco: $(ECO_BUILD)/route.done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_corridor_eco --corridor-def $(ECO_START_DEF) \
		--def $(ECO_BUILD)/route.def --nets 'ret_out*'

# Show that the check fails on another net's wire inside the corridor
check-corridor-eco-bad: $(ECO_BUILD)/route.done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/corridor_eco_wire_def.py $(ECO_START_DEF) $(ECO_BUILD)/route.def \
		$(ECO_BUILD)/corridor_bad.def | tee $(ECO_BUILD)/corridor_bad.net
	if $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_corridor_eco --corridor-def $(ECO_START_DEF) \
		--def $(ECO_BUILD)/corridor_bad.def --nets 'ret_out*' > $(ECO_BUILD)/corridor_bad.log; \
	then cat $(ECO_BUILD)/corridor_bad.log; echo "check_corridor_eco passed a bad input"; exit 1; fi
	net=$$(sed -n 's/.* wire of \(.*\) across .*/\1/p' $(ECO_BUILD)/corridor_bad.net); \
		grep -F "        $$net on M6" $(ECO_BUILD)/corridor_bad.log \
		|| { cat $(ECO_BUILD)/corridor_bad.log; echo "check_corridor_eco failed, but not on $$net"; exit 1; }
	echo "check_corridor_eco rejected the bad input, as it should"
