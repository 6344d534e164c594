# Layout flow

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_FLOW := $(LAYOUT_ROOT)/flow
LAYOUT_BUILD := $(LAYOUT_ROOT)/build

include $(LAYOUT_ROOT)/tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Threads: every run takes exactly this many
LAYOUT_THREADS := 8
export OMP_NUM_THREADS := $(LAYOUT_THREADS)

# Cells kept out of repair
# The platform resets DONT_USE_CELLS, so it goes on the flow's command line.
# DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Netlists and constraints
LSU_SLICE_NETLIST ?= $(LAYOUT_BUILD)/synth/lsu_slice/lsu_slice.v
LSU_SLICE_SDC ?= $(LAYOUT_ROOT)/constraints/lsu_slice_func.sdc
WIGTOWN_LSU_NETLIST ?= $(LAYOUT_BUILD)/synth/wigtown_lsu/wigtown_lsu.v
WIGTOWN_LSU_SDC ?= $(LAYOUT_ROOT)/constraints/wigtown_lsu_func.sdc

# Build folders, which a trial run may name elsewhere on the command line
SLICE_BUILD := $(LAYOUT_BUILD)/lsu_slice
SLICE_RESULTS := $(SLICE_BUILD)/work/results/asap7/lsu_slice/base
TOP_BUILD := $(LAYOUT_BUILD)/wigtown_lsu
TOP_RESULTS := $(TOP_BUILD)/work/results/asap7/wigtown_lsu/base
level_build = $(if $(filter lsu_slice,$(1)),$(SLICE_BUILD),$(TOP_BUILD))

# Run the stock flow for a level: $(call layout_flow,LEVEL,TARGETS AND SETTINGS)
define layout_flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW)/$(1)/config.mk \
	WORK_HOME=$(call level_build,$(1))/work \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' MAKE_TRACKS=$(LAYOUT_FLOW)/common/tracks.tcl \
	LSU_SLICE_NETLIST=$(LSU_SLICE_NETLIST) LSU_SLICE_SDC=$(LSU_SLICE_SDC) \
	WIGTOWN_LSU_NETLIST=$(WIGTOWN_LSU_NETLIST) WIGTOWN_LSU_SDC=$(WIGTOWN_LSU_SDC) \
	SLICE_BUILD=$(SLICE_BUILD) TOP_BUILD=$(TOP_BUILD) \
	$(2)
endef

# Write a file of checksums, touched only when they change, so that a stage
# is redone when the content of its inputs changes and not on a new date
define content_stamp
@mkdir -p $(dir $@)
@{ md5sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

.PHONY: layout-force
layout-force:

# Save a stage's database for the router and a DEF for other tools:
# $(call save_stage,LEVEL,RESULTS VARIABLE,RESULT STEM,NAME)
# A file is replaced only when its content differs, so that what depends on
# it is not redone for an unchanged result
save_stage = $(call save_stage_from,$(1),$($(2)),$(3),$(4))

define save_stage_from
cmp -s $(2)/$(3).odb $(call level_build,$(1))/$(4).odb || cp $(2)/$(3).odb $(call level_build,$(1))/$(4).odb
cmp -s $(2)/$(3).sdc $(call level_build,$(1))/$(4).sdc || cp $(2)/$(3).sdc $(call level_build,$(1))/$(4).sdc
$(call layout_flow,$(1),run RUN_SCRIPT=$(LAYOUT_FLOW)/common/export_def.tcl \
	LAYOUT_ODB=$(call level_build,$(1))/$(4).odb LAYOUT_DEF=$(call level_build,$(1))/$(4).def.new \
	RUN_LOG_NAME_STEM=export_$(4))
cmp -s $(call level_build,$(1))/$(4).def.new $(call level_build,$(1))/$(4).def \
	|| mv $(call level_build,$(1))/$(4).def.new $(call level_build,$(1))/$(4).def
rm -f $(call level_build,$(1))/$(4).def.new
touch $(call level_build,$(1))/$(4).done
endef

# Settings and hooks of each stage
# A stage's stamp takes the database of the stage before it, the level's
# settings up to the heading of the next stage in config.mk, and the hooks of
# this stage and those before it, so that a change restarts the flow at the
# first stage that reads it.
LAYOUT_STAGES := floorplan place cts route repair final

# Stage names: their place in the flow, their hook list prefix and their
# heading in config.mk
stage_number = $(STAGE_NUMBER_$(1))
STAGE_NUMBER_floorplan := 1
STAGE_NUMBER_place := 2
STAGE_NUMBER_cts := 3
STAGE_NUMBER_route := 4
STAGE_NUMBER_repair := 5
STAGE_NUMBER_final := 6
upper = $(patsubst floorplan,FLOORPLAN,$(patsubst place,PLACE,$(patsubst cts,CTS,$(patsubst route,ROUTE,$(patsubst repair,REPAIR,$(patsubst final,FINAL,$(1)))))))
stage_heading = $(patsubst floorplan,Floorplan,$(patsubst place,Placement,$(patsubst cts,Clock tree,$(patsubst route,Routing,$(patsubst repair,Routed repair,$(patsubst final,Final,$(1)))))))
next_heading = $(call stage_heading,$(word $(call stage_number,$(1)),$(wordlist 2,6,$(LAYOUT_STAGES)) end))

FLOORPLAN_HOOKS := $(addprefix $(LAYOUT_FLOW)/common/,outline.tcl pins.tcl scan.tcl scan_swap.tcl tracks.tcl post_floorplan.tcl) \
	$(LAYOUT_ROOT)/tools/layout.mk $(LAYOUT_ROOT)/tools/repair_settings.tcl
PLACE_HOOKS := $(addprefix $(LAYOUT_FLOW)/common/,scan_stitch.tcl pre_resize.tcl port_buffers.tcl scan_enable.tcl)
CTS_HOOKS := $(addprefix $(LAYOUT_FLOW)/common/,clock.mk clock_prepare.tcl clock_attach.tcl scan_restitch.tcl post_cts.tcl)
ROUTE_HOOKS := $(LAYOUT_ROOT)/tools/route_finish.tcl
REPAIR_HOOKS := $(LAYOUT_ROOT)/tools/routed_repair.tcl
FINAL_HOOKS :=

SLICE_FLOORPLAN_HOOKS := $(addprefix $(LAYOUT_FLOW)/lsu_slice/,outline.tcl pins.tcl macros.tcl pdn.tcl)
SLICE_CTS_HOOKS := $(LAYOUT_ROOT)/constraints/lsu_slice_shift.sdc
TOP_FLOORPLAN_HOOKS := $(addprefix $(LAYOUT_FLOW)/wigtown_lsu/,geometry.tcl outline.tcl pins.tcl macros.tcl keepouts.tcl \
	pdn.tcl power_sources.tcl fastroute.tcl) $(LAYOUT_ROOT)/tools/return_routing.tcl
TOP_CTS_HOOKS := $(LAYOUT_ROOT)/constraints/wigtown_lsu_shift.sdc $(LAYOUT_FLOW)/wigtown_lsu/post_cts.tcl \
	$(LAYOUT_FLOW)/wigtown_lsu/partition_clock.tcl
TOP_PLACE_HOOKS := $(addprefix $(LAYOUT_FLOW)/wigtown_lsu/,post_global_place.tcl return_inputs.tcl)
TOP_FINAL_HOOKS := $(LAYOUT_FLOW)/wigtown_lsu/layer_rc.tcl

# Hooks of a level's stage and of the stages before it: $(call stage_hooks,LEVEL,STAGE)
level_prefix = $(if $(filter lsu_slice,$(1)),SLICE,TOP)
stage_hooks = $(foreach stage,$(wordlist 1,$(call stage_number,$(2)),$(LAYOUT_STAGES)), \
	$($(call upper,$(stage))_HOOKS) $($(call level_prefix,$(1))_$(call upper,$(stage))_HOOKS))

# Digest of a level's settings for a stage: config.mk up to the next stage's
# heading. $(call stage_settings,LEVEL,STAGE)
# (make passes a \# inside a function on to the shell, so the heading's
# marks come from a variable)
HEADING_MARK := \#\#
stage_settings = $(shell awk -v stop='$(HEADING_MARK) $(call next_heading,$(2))' '$$0 == stop { exit } { print }' \
	$(LAYOUT_FLOW)/$(1)/config.mk | md5sum | cut -d' ' -f1)

LAYOUT_SETTINGS := threads=$(LAYOUT_THREADS) dont_use=$(LAYOUT_DONT_USE)
stage_words = $(LAYOUT_SETTINGS) settings=$(call stage_settings,$(1),$(2))

.PHONY: floorplan-slice place-slice abstract-slice picture-slice layout-ci-slice
.PHONY: floorplan-top place-top picture-top check-floorplan-slice check-floorplan-top check-floorplan-bad-input
.PHONY: check-floorplan-bad-top
.PHONY: route-check-slice route-check-top

# Partition floorplan: outline, pins, scan swap, SRAMs, taps, power grid
floorplan-slice: $(SLICE_BUILD)/floorplan.done

$(SLICE_BUILD)/floorplan.inputs: layout-force
	$(call content_stamp,$(LSU_SLICE_NETLIST) $(LSU_SLICE_SDC) $(call stage_hooks,lsu_slice,floorplan),$(call stage_words,lsu_slice,floorplan))

$(SLICE_BUILD)/floorplan.done: $(SLICE_BUILD)/floorplan.inputs
	rm -rf $(SLICE_BUILD)/work
	mkdir -p $(SLICE_RESULTS)
	cp $(LSU_SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(LSU_SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,lsu_slice,do-1_synth do-floorplan)
	$(call save_stage,lsu_slice,SLICE_RESULTS,2_floorplan,floorplan)

# Partition global placement and buffering of long and wide nets, then its
# timing at the slow corner
place-slice: $(SLICE_BUILD)/place.done $(SLICE_BUILD)/place_timing.rpt

$(SLICE_BUILD)/place.inputs: layout-force $(SLICE_BUILD)/floorplan.done
	$(call content_stamp,$(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/floorplan.sdc $(call stage_hooks,lsu_slice,place),$(call stage_words,lsu_slice,place))

$(SLICE_BUILD)/place.done: $(SLICE_BUILD)/place.inputs
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_BUILD)/floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE_BUILD)/floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(call layout_flow,lsu_slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized)
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_RESULTS)/3_4_place_resized.sdc
	cp $(SLICE_BUILD)/work/reports/asap7/lsu_slice/base/scan_chains.rpt $(SLICE_BUILD)/scan_stitch.rpt
	$(call save_stage,lsu_slice,SLICE_RESULTS,3_4_place_resized,place)

# The report fails on a constraint that matches nothing, an unconstrained
# endpoint or an unconnected supply pin
$(SLICE_BUILD)/place_timing.rpt: $(SLICE_BUILD)/place.odb $(LAYOUT_FLOW)/common/place_report.tcl $(LSU_SLICE_SDC)
	rm -f $@
	$(call layout_flow,lsu_slice,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/place_report.tcl \
		LAYOUT_ODB=$< LAYOUT_SDC=$(LSU_SLICE_SDC) LAYOUT_REPORT=$@.new \
		RUN_LOG_NAME_STEM=place_report)
	mv $@.new $@

# Partition abstract: LEF and one timing view a corner, each written in a
# session of its own. make signoff takes them from the final database and its
# extracted parasitics; CI, which stops at placement, from the placed one.
SLICE_ABSTRACT_FROM ?= final
SLICE_ABSTRACT_SOURCE = $(SLICE_BUILD)/$(SLICE_ABSTRACT_FROM).odb $(if $(filter final,$(SLICE_ABSTRACT_FROM)),$(SLICE_BUILD)/final.spef)

abstract-slice: $(SLICE_BUILD)/lsu_slice.lef $(SLICE_BUILD)/lsu_slice_slow.lib $(SLICE_BUILD)/lsu_slice_typical.lib $(SLICE_BUILD)/lsu_slice_fast.lib

$(SLICE_BUILD)/lsu_slice.lef: $(SLICE_ABSTRACT_SOURCE) $(LAYOUT_FLOW)/common/abstract.tcl
	$(call layout_flow,lsu_slice,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/abstract.tcl \
		LAYOUT_ODB=$< LAYOUT_LEF=$@ RUN_LOG_NAME_STEM=abstract_lef)

# The views' constraints leave out the driving cell, which the timing model
# would count into every arc, and the case analysis of scan_en and test_mode,
# so that the chain paths through the partition keep their arcs
$(SLICE_BUILD)/abstract.sdc: $(LSU_SLICE_SDC) $(LAYOUT_FLOW)/flow.mk
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell\|^[[:space:]]*set_case_analysis' $< > $@

$(SLICE_BUILD)/lsu_slice_%.lib: $(SLICE_ABSTRACT_SOURCE) $(SLICE_BUILD)/abstract.sdc $(LAYOUT_FLOW)/common/timing_view.tcl
	$(call layout_flow,lsu_slice,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/timing_view.tcl \
		LAYOUT_ODB=$< LAYOUT_SDC=$(SLICE_BUILD)/abstract.sdc LAYOUT_CORNER=$* \
		LAYOUT_SPEF=$(word 2,$(SLICE_ABSTRACT_SOURCE)) \
		LAYOUT_LIB=$@ RUN_LOG_NAME_STEM=timing_view_$*)

# Floorplan and scan check of the placed partition
check-floorplan-slice: $(SLICE_BUILD)/place.odb
	$(call layout_flow,lsu_slice,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
		LAYOUT_ODB=$< LAYOUT_LEVEL=partition RUN_LOG_NAME_STEM=check_floorplan)

# Show that the check fails on a partition with pins on its outer and inner
# sides and an SRAM turned towards the die edge
check-floorplan-bad-input: $(SLICE_BUILD)/place.def
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/check_floorplan_bad_def.py $< $(SLICE_BUILD)/bad_input.def
	if $(call layout_flow,lsu_slice,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
		LAYOUT_DEF=$(SLICE_BUILD)/bad_input.def LAYOUT_LEVEL=partition RUN_LOG_NAME_STEM=check_floorplan_bad); \
	then echo "check_floorplan passed a bad input"; exit 1; \
	else echo "check_floorplan rejected the bad input, as it should"; fi

# Partition through global placement, as CI runs it
layout-ci-slice: place-slice check-floorplan-slice check-floorplan-bad-input

$(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.def $(SLICE_BUILD)/place.sdc: $(SLICE_BUILD)/place.done ;
$(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/floorplan.def $(SLICE_BUILD)/floorplan.sdc: $(SLICE_BUILD)/floorplan.done ;

# Pictures
PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_64x256.lef fakeram7_64x21.lef fakeregfile_64x64.lef)
PICTURE_TECH := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

picture-slice: $(SLICE_BUILD)/place.png

$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.def $(LAYOUT_ROOT)/scripts/layout_picture
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/layout_picture --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS)) --def $< --png $@

# Top floorplan: die from the partition's abstract, pins, scan swap,
# partitions and SRAMs, corridor and regions, taps, power grid
SLICE_ABSTRACT := $(SLICE_BUILD)/lsu_slice.lef $(SLICE_BUILD)/lsu_slice_slow.lib $(SLICE_BUILD)/lsu_slice_fast.lib
# Every stage of the top times the partitions by these views, so each stage
# is redone when they change. The final stage merges the partition's GDS.
TOP_FLOORPLAN_HOOKS += $(SLICE_ABSTRACT)
TOP_FINAL_HOOKS += $(SLICE_BUILD)/final.gds

floorplan-top: $(TOP_BUILD)/floorplan.done

$(TOP_BUILD)/floorplan.inputs: layout-force $(SLICE_ABSTRACT)
	$(call content_stamp,$(WIGTOWN_LSU_NETLIST) $(WIGTOWN_LSU_SDC) $(call stage_hooks,wigtown_lsu,floorplan),$(call stage_words,wigtown_lsu,floorplan))

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.inputs
	rm -rf $(TOP_BUILD)/work
	mkdir -p $(TOP_RESULTS)
	cp $(WIGTOWN_LSU_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(WIGTOWN_LSU_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,wigtown_lsu,do-1_synth do-floorplan)
	$(call save_stage,wigtown_lsu,TOP_RESULTS,2_floorplan,floorplan)

# Top global placement and buffering, then its timing at the slow corner
place-top: $(TOP_BUILD)/place.done $(TOP_BUILD)/place_timing.rpt

$(TOP_BUILD)/place.inputs: layout-force $(TOP_BUILD)/floorplan.done
	$(call content_stamp,$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.sdc $(call stage_hooks,wigtown_lsu,place),$(call stage_words,wigtown_lsu,place))

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.inputs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(call layout_flow,wigtown_lsu,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized)
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_4_place_resized.sdc
	cp $(TOP_BUILD)/work/reports/asap7/wigtown_lsu/base/scan_chains.rpt $(TOP_BUILD)/scan_stitch.rpt
	$(call save_stage,wigtown_lsu,TOP_RESULTS,3_4_place_resized,place)

$(TOP_BUILD)/place_timing.rpt: $(TOP_BUILD)/place.odb $(LAYOUT_FLOW)/common/place_report.tcl $(WIGTOWN_LSU_SDC)
	rm -f $@
	$(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/place_report.tcl \
		LAYOUT_ODB=$< LAYOUT_SDC=$(WIGTOWN_LSU_SDC) LAYOUT_REPORT=$@.new \
		RUN_LOG_NAME_STEM=place_report)
	mv $@.new $@

$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.sdc: $(TOP_BUILD)/place.done ;
$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.sdc: $(TOP_BUILD)/floorplan.done ;

# Floorplan and scan check of the placed top
check-floorplan-top: $(TOP_BUILD)/place.odb
	$(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
		LAYOUT_ODB=$< LAYOUT_LEVEL=top RUN_LOG_NAME_STEM=check_floorplan)

# Show that the check fails on a top whose east column is off the M3 and M5
# tracks, with return inputs over u_slice_ne, away from their buffers, and
# with two port buffers replaced by a delay cell and an inverter
check-floorplan-bad-top: $(TOP_BUILD)/place.def
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/check_floorplan_bad_top_def.py $< $(TOP_BUILD)/bad_input.def
	if $(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
		LAYOUT_DEF=$(TOP_BUILD)/bad_input.def LAYOUT_LEVEL=top RUN_LOG_NAME_STEM=check_floorplan_bad); \
	then echo "check_floorplan passed a bad input"; exit 1; \
	else echo "check_floorplan rejected the bad input, as it should"; fi

picture-top: $(TOP_BUILD)/place.png

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def $(SLICE_BUILD)/lsu_slice.lef $(LAYOUT_ROOT)/scripts/layout_picture
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/layout_picture --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS) $(SLICE_BUILD)/lsu_slice.lef) --def $< --png $@

# Scratch global route of a placement: overflow by layer, the worst places,
# and the overflow drawn over the layout
route-check-slice: $(SLICE_BUILD)/route_check.rpt $(SLICE_BUILD)/congestion.png
route-check-top: $(TOP_BUILD)/route_check.rpt $(TOP_BUILD)/congestion.png

$(SLICE_BUILD)/route_check.rpt: $(SLICE_BUILD)/place.odb $(LAYOUT_FLOW)/common/route_check.tcl
	$(call layout_flow,lsu_slice,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/route_check.tcl \
		LAYOUT_ODB=$< LAYOUT_REPORT=$@.new LAYOUT_CONGESTION=$(SLICE_BUILD)/congestion.rpt \
		RUN_LOG_NAME_STEM=route_check)
	mv $@.new $@

$(TOP_BUILD)/route_check.rpt: $(TOP_BUILD)/place.odb $(LAYOUT_FLOW)/common/route_check.tcl
	$(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/route_check.tcl \
		LAYOUT_ODB=$< LAYOUT_REPORT=$@.new LAYOUT_CONGESTION=$(TOP_BUILD)/congestion.rpt \
		RUN_LOG_NAME_STEM=route_check)
	mv $@.new $@

$(SLICE_BUILD)/congestion.png: $(SLICE_BUILD)/place.def $(SLICE_BUILD)/route_check.rpt $(LAYOUT_ROOT)/scripts/layout_picture
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/layout_picture --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS)) --def $< --congestion $(SLICE_BUILD)/congestion.rpt.tiles --png $@

$(TOP_BUILD)/congestion.png: $(TOP_BUILD)/place.def $(TOP_BUILD)/route_check.rpt $(SLICE_BUILD)/lsu_slice.lef $(LAYOUT_ROOT)/scripts/layout_picture
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/layout_picture --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS) $(SLICE_BUILD)/lsu_slice.lef) --def $< \
		--congestion $(TOP_BUILD)/congestion.rpt.tiles --png $@

# Later stages, alike at both levels
# Each takes the database that the stage before it saved, so that a stage is
# redone only when its own inputs change.
level_results = $(call level_build,$(1))/work/results/asap7/$(1)/base

.PRECIOUS: $(LAYOUT_BUILD)/%/cts.inputs $(LAYOUT_BUILD)/%/route.inputs $(LAYOUT_BUILD)/%/final.inputs
.PRECIOUS: $(LAYOUT_BUILD)/%/cts.done $(LAYOUT_BUILD)/%/route.done $(LAYOUT_BUILD)/%/final.done
.PHONY: cts-slice route-slice final-slice cts-top route-top final-top

cts-slice: $(SLICE_BUILD)/cts.done
route-slice: $(SLICE_BUILD)/route.done
final-slice: $(SLICE_BUILD)/final.done
cts-top: $(TOP_BUILD)/cts.done
route-top: $(TOP_BUILD)/route.done
final-top: $(TOP_BUILD)/final.done

# Clock tree: detailed placement, the tree with the SRAM clock pins hung on
# its leaves, the scan chains ordered leaf by leaf, then setup and hold
# repair against the propagated clocks
$(LAYOUT_BUILD)/%/cts.inputs: layout-force $(LAYOUT_BUILD)/%/place.done
	$(call content_stamp,$(LAYOUT_BUILD)/$*/place.odb $(LAYOUT_BUILD)/$*/place.sdc $(call stage_hooks,$*,cts),$(call stage_words,$*,cts))

$(LAYOUT_BUILD)/%/cts.done: $(LAYOUT_BUILD)/%/cts.inputs
	cp $(LAYOUT_BUILD)/$*/place.odb $(call level_results,$*)/3_4_place_resized.odb
	cp $(LAYOUT_BUILD)/$*/place.sdc $(call level_results,$*)/2_floorplan.sdc
	cp $(LAYOUT_BUILD)/$*/scan_stitch.rpt $(LAYOUT_BUILD)/$*/work/reports/asap7/$*/base/scan_chains.rpt
	$(call layout_flow,$*,do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts)
	cp $(LAYOUT_BUILD)/$*/work/reports/asap7/$*/base/scan_chains_leaf.rpt $(LAYOUT_BUILD)/$*/scan_chains.rpt
	$(call save_stage_from,$*,$(call level_results,$*),4_cts,cts)

# Global and detailed routing, then filler cells
$(LAYOUT_BUILD)/%/route.inputs: layout-force $(LAYOUT_BUILD)/%/cts.done
	$(call content_stamp,$(LAYOUT_BUILD)/$*/cts.odb $(LAYOUT_BUILD)/$*/cts.sdc $(call stage_hooks,$*,route),$(call stage_words,$*,route))

$(LAYOUT_BUILD)/%/route.done: $(LAYOUT_BUILD)/%/route.inputs
	cp $(LAYOUT_BUILD)/$*/cts.odb $(call level_results,$*)/4_cts.odb
	cp $(LAYOUT_BUILD)/$*/cts.sdc $(call level_results,$*)/4_cts.sdc
	$(call layout_flow,$*,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call save_stage_from,$*,$(call level_results,$*),5_route,route)

# Timing repair on the routed database: rounds of repair on extracted
# parasitics, each routed and kept only if it gains, then fillers again
.PRECIOUS: $(LAYOUT_BUILD)/%/repair.inputs $(LAYOUT_BUILD)/%/repair.done
.PHONY: repair-slice repair-top
repair-slice: $(SLICE_BUILD)/repair.done
repair-top: $(TOP_BUILD)/repair.done

$(LAYOUT_BUILD)/%/repair.inputs: layout-force $(LAYOUT_BUILD)/%/route.done
	$(call content_stamp,$(LAYOUT_BUILD)/$*/route.odb $(LAYOUT_BUILD)/$*/route.sdc $(call stage_hooks,$*,repair),$(call stage_words,$*,repair))

$(LAYOUT_BUILD)/%/repair.done: $(LAYOUT_BUILD)/%/repair.inputs
	cp $(LAYOUT_BUILD)/$*/route.odb $(call level_results,$*)/5_route.odb
	cp $(LAYOUT_BUILD)/$*/route.sdc $(call level_results,$*)/5_route.sdc
	$(call layout_flow,$*,run RUN_SCRIPT=$(LAYOUT_ROOT)/tools/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_repair)
	$(call save_stage_from,$*,$(call level_results,$*),5_route_repaired,repair)

# Metal fill, the final database with its parasitics, and the GDS
$(LAYOUT_BUILD)/%/final.inputs: layout-force $(LAYOUT_BUILD)/%/repair.done
	$(call content_stamp,$(LAYOUT_BUILD)/$*/repair.odb $(LAYOUT_BUILD)/$*/repair.sdc $(call stage_hooks,$*,final),$(call stage_words,$*,final))

$(LAYOUT_BUILD)/%/final.done: $(LAYOUT_BUILD)/%/final.inputs
	cp $(LAYOUT_BUILD)/$*/repair.odb $(call level_results,$*)/5_route.odb
	cp $(LAYOUT_BUILD)/$*/repair.sdc $(call level_results,$*)/5_route.sdc
	$(call layout_flow,$*,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for kind in odb def v spef sdc gds; do \
		cp $(call level_results,$*)/6_final.$$kind $(LAYOUT_BUILD)/$*/final.$$kind; done
	touch $@

# Feed points of the top's grid
# The sign-off configuration states them in a committed file, which must
# equal the one that the power grid step writes and lie on the M9 straps.
POWER_SOURCES_COMMITTED := $(LAYOUT_ROOT)/signoff/wigtown_lsu.power.toml
.PHONY: check-power-sources check-power-sources-bad

check-power-sources: $(TOP_BUILD)/final.done
	cmp $(TOP_BUILD)/power_sources.toml $(POWER_SOURCES_COMMITTED) \
		|| { echo "check_power_sources: $(POWER_SOURCES_COMMITTED) differs from the grid's; copy $(TOP_BUILD)/power_sources.toml"; exit 1; }
	$(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_power_sources.tcl \
		LAYOUT_ODB=$(TOP_BUILD)/final.odb LAYOUT_SOURCES=$(POWER_SOURCES_COMMITTED) \
		RUN_LOG_NAME_STEM=check_power_sources)

# Show that the check fails when one feed point is moved off its strap
check-power-sources-bad: $(TOP_BUILD)/final.done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/power_sources_off_strap.py $(POWER_SOURCES_COMMITTED) $(TOP_BUILD)/power_sources_bad.toml
	if $(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_power_sources.tcl \
		LAYOUT_ODB=$(TOP_BUILD)/final.odb LAYOUT_SOURCES=$(TOP_BUILD)/power_sources_bad.toml \
		RUN_LOG_NAME_STEM=check_power_sources_bad); \
	then echo "check_power_sources passed a bad input"; exit 1; \
	else echo "check_power_sources rejected the bad input, as it should"; fi

# Floorplan, pin and scan check of each final database
.PHONY: check-floorplan-final-slice check-floorplan-final-top

check-floorplan-final-slice: $(SLICE_BUILD)/final.done
	$(call layout_flow,lsu_slice,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
		LAYOUT_ODB=$(SLICE_BUILD)/final.odb LAYOUT_LEVEL=partition LAYOUT_ROUTED=1 RUN_LOG_NAME_STEM=check_floorplan_final)

check-floorplan-final-top: $(TOP_BUILD)/final.done
	$(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
		LAYOUT_ODB=$(TOP_BUILD)/final.odb LAYOUT_LEVEL=top LAYOUT_ROUTED=1 RUN_LOG_NAME_STEM=check_floorplan_final)

# Pictures of the final layouts
.PHONY: picture-final-slice picture-final-top
picture-final-slice: $(SLICE_BUILD)/final.png
picture-final-top: $(TOP_BUILD)/final.png

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.done $(LAYOUT_ROOT)/scripts/layout_picture
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/layout_picture --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS)) --def $(SLICE_BUILD)/final.def --wires --png $@

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.done $(SLICE_BUILD)/lsu_slice.lef $(LAYOUT_ROOT)/scripts/layout_picture
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/layout_picture --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS) $(SLICE_BUILD)/lsu_slice.lef) --def $(TOP_BUILD)/final.def --wires --png $@

# Flat timing across the hierarchy
# Each mode and corner is timed in a session of its own, four at a time, from
# the final netlists and SPEF files of both levels.
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
FLAT_SLICE_SPEF ?= $(SLICE_BUILD)/final.spef
FLAT_FUNC_SDC ?= $(LAYOUT_ROOT)/constraints/wigtown_lsu_func.sdc
FLAT_SHIFT_SDC ?= $(LAYOUT_ROOT)/constraints/wigtown_lsu_shift.sdc
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
	$(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC)
FLAT_DIR := $(LAYOUT_BUILD)/flat_timing
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
SLVT_LIMIT := 28
FLAT_TIMEOUT := 30m

.PHONY: flat-timing flat-timing-bad flat-inputs slvt-share slvt-share-bad
.PHONY: $(addprefix flat-session-,$(FLAT_SESSIONS))

# Time one session: $(call flat_session,MODE,CORNER,SDC,OUTPUT STEM,MORE SETTINGS)
define flat_session
@mkdir -p $(dir $4)
@echo "flat timing: $1 mode, $2 corner, log in $4.log"
@start=$$SECONDS; \
	FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_SDC=$3 FLAT_FIGURES=$4.txt \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) $5 \
	timeout $(FLAT_TIMEOUT) $(ROUTER) -exit $(LAYOUT_ROOT)/scripts/flat_timing.tcl > $4.log 2>&1 \
	&& status=0 || status=$$?; \
	[ $$status != 124 ] || echo "FAIL: no result within $(FLAT_TIMEOUT)" >> $4.log; \
	echo "session_seconds $$((SECONDS - start))" >> $4.txt; \
	grep "^FAIL:\|^FLAT TIMING" $4.log | sed "s/^/  $1 $2: /"; \
	exit $$status
endef

# Stop at once where an input is missing
flat-inputs:
	@for file in $(FLAT_INPUTS); do \
		[ -f $$file ] || { echo "flat timing: $$file is missing"; echo "FLAT TIMING FAIL"; exit 1; }; \
	done

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%: flat-inputs
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(if $(filter func-%,$*),$(FLAT_FUNC_SDC),$(FLAT_SHIFT_SDC)),$(FLAT_DIR)/$*)

# Collect the figures of all sessions, then judge them together
flat-timing: flat-inputs
	@rm -f $(addprefix $(FLAT_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS)) $(addsuffix .log,$(FLAT_SESSIONS)))
	@$(MAKE) --no-print-directory -k -j4 $(addprefix flat-session-,$(FLAT_SESSIONS)) || true
	@passed=1; \
	for session in $(FLAT_SESSIONS); do \
		grep -qx "FLAT TIMING PASS" $(FLAT_DIR)/$$session.log 2>/dev/null \
			&& grep -qx "verdict PASS" $(FLAT_DIR)/$$session.txt 2>/dev/null || passed=0; \
		if [ -f $(FLAT_DIR)/$$session.txt ]; then sed "s/^/$$session /" $(FLAT_DIR)/$$session.txt; \
		else echo "$$session verdict FAIL"; fi; \
	done > $(FLAT_DIR)/flat_timing.txt; \
	grep " setup_wns_ps \| hold_wns_ps \| boundary_.*_slack_ps \| boundary_clock_difference_ps \| clock_insertion_max_ps \| clock_skew_ps \| verdict \| error " \
		$(FLAT_DIR)/flat_timing.txt || true; \
	echo "figures in $(FLAT_DIR)/flat_timing.txt"; \
	if [ $$passed = 1 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; exit 1; fi

# Show that flat timing fails on bad inputs: one partition copy without its
# SPEF, the core clock at half its period, one partition copy's clock tree
# slowed down, one copy's clock tree sped up against the top's, and a SPEF
# that is not there. Each run must fail, and for the reason that was planted.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
FLAT_BAD_RUNS := flat-bad-spef flat-bad-period flat-bad-tree flat-bad-boundary flat-bad-missing

.PHONY: $(FLAT_BAD_RUNS)

$(FLAT_BAD_DIR)/half_period.sdc: $(FLAT_FUNC_SDC)
	@mkdir -p $(@D)
	grep -q "^set core_period 943$$" $<
	sed "s/^set core_period 943$$/set core_period 471.5/" $< > $@

# Double the late delay of every clock cell in one partition copy
$(FLAT_BAD_DIR)/slow_tree.sdc: $(FLAT_FUNC_SDC)
	@mkdir -p $(@D)
	{ cat $<; echo "set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_slice_se/*]"; } > $@

# Take 10% off the late delay of every clock cell in one partition copy
# Its registers then arrive about 30 ps earlier, which parts the two sides of
# its boundary by more than 50 ps and keeps the skew under its own limit.
$(FLAT_BAD_DIR)/early_partition.sdc: $(FLAT_FUNC_SDC)
	@mkdir -p $(@D)
	{ cat $<; echo "set_timing_derate -late -clock -cell_delay 0.9 [get_cells u_slice_ne/*]"; } > $@

flat-timing-bad: flat-inputs $(FLAT_BAD_DIR)/half_period.sdc $(FLAT_BAD_DIR)/slow_tree.sdc $(FLAT_BAD_DIR)/early_partition.sdc
	@$(MAKE) --no-print-directory -k -j4 --output-sync $(FLAT_BAD_RUNS) || true
	@failed=0; \
	planted() { \
		if grep -qx "FLAT TIMING PASS" $(FLAT_BAD_DIR)/$$1.log 2>/dev/null; then \
			echo "flat timing passed $$1"; failed=1; \
		elif grep -q "$$2" $(FLAT_BAD_DIR)/$$1.log 2>/dev/null; then \
			echo "flat timing failed $$1 with '$$2', as it should"; \
		else echo "flat timing failed $$1, but not with '$$2'"; failed=1; fi; }; \
	planted missing_spef "^FAIL: parasitics"; \
	planted missing_spef "^  u_slice_se: [1-9][0-9]* loaded drivers"; \
	planted half_period "^FAIL: setup slack"; \
	planted slow_tree "^FAIL: clock insertion"; \
	planted slow_tree "^FAIL: clock skew"; \
	planted early_partition "^FAIL: boundary clock difference"; \
	planted no_spef "FLAT_TOP_SPEF: .* is missing"; \
	exit $$failed

flat-bad-spef:
	$(call flat_session,func,slow,$(FLAT_FUNC_SDC),$(FLAT_BAD_DIR)/missing_spef,FLAT_ANNOTATED_PARTITIONS="u_slice_nw u_slice_sw u_slice_ne")

flat-bad-period: $(FLAT_BAD_DIR)/half_period.sdc
	$(call flat_session,func,slow,$<,$(FLAT_BAD_DIR)/half_period)

flat-bad-tree: $(FLAT_BAD_DIR)/slow_tree.sdc
	$(call flat_session,func,slow,$<,$(FLAT_BAD_DIR)/slow_tree)

flat-bad-boundary: $(FLAT_BAD_DIR)/early_partition.sdc
	$(call flat_session,func,slow,$<,$(FLAT_BAD_DIR)/early_partition)

flat-bad-missing:
	$(call flat_session,func,slow,$(FLAT_FUNC_SDC),$(FLAT_BAD_DIR)/no_spef,FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/none.spef)

# SLVT share of each level's final netlist
# $(call slvt_share,NETLIST,TOP,BLACK BOXES,LOG)
define slvt_share
@mkdir -p $(dir $4)
@SLVT_NETLIST=$1 SLVT_TOP=$2 SLVT_BLACK_BOXES="$3" SLVT_LIMIT=$(SLVT_LIMIT) \
	timeout $(FLAT_TIMEOUT) $(ROUTER) -exit $(LAYOUT_ROOT)/scripts/slvt_share.tcl > $4 2>&1 && status=0 || status=$$?; \
	sed -n "/^slvt share:/,\$$p; /^Error:/p" $4; exit $$status
endef

slvt-share:
	@for file in $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST); do \
		[ -f $$file ] || { echo "slvt share: $$file is missing"; echo "SLVT SHARE FAIL"; exit 1; }; \
	done
	$(call slvt_share,$(FLAT_SLICE_NETLIST),lsu_slice,,$(FLAT_DIR)/slvt_lsu_slice.log)
	$(call slvt_share,$(FLAT_TOP_NETLIST),wigtown_lsu,lsu_slice,$(FLAT_DIR)/slvt_wigtown_lsu.log)

# Show the limit at work on the partition's netlist, renamed to just over and
# just under the limit
slvt-share-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/slvt_share_netlist.py $(FLAT_SLICE_NETLIST) $(FLAT_BAD_DIR)/slvt_over.v 28.1
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/slvt_share_netlist.py $(FLAT_SLICE_NETLIST) $(FLAT_BAD_DIR)/slvt_under.v 27.9
	@if $(MAKE) --no-print-directory slvt-share-one SLVT_ONE=$(FLAT_BAD_DIR)/slvt_over.v; then \
		echo "slvt share passed a netlist over the limit"; exit 1; \
	else echo "slvt share failed the netlist over the limit, as it should"; fi
	@$(MAKE) --no-print-directory slvt-share-one SLVT_ONE=$(FLAT_BAD_DIR)/slvt_under.v \
		|| { echo "slvt share failed a netlist under the limit"; exit 1; }
	@echo "slvt share passed the netlist under the limit, as it should"

.PHONY: slvt-share-one
slvt-share-one:
	$(call slvt_share,$(SLVT_ONE),lsu_slice,,$(SLVT_ONE:.v=.log))

# Hold delay cells of each level's final database, by class, at SS and FF
HOLD_TOP_ODB ?= $(TOP_BUILD)/final.odb
HOLD_TOP_SPEF ?= $(TOP_BUILD)/final.spef
HOLD_SLICE_ODB ?= $(SLICE_BUILD)/final.odb
HOLD_SLICE_SPEF ?= $(SLICE_BUILD)/final.spef
HOLD_SLICE_VIEWS ?= $(SLICE_BUILD)
HOLD_DIR := $(LAYOUT_BUILD)/hold_cells
HOLD_MARGIN := $(shell sed -n "s/^export HOLD_SLACK_MARGIN = //p" $(LAYOUT_FLOW)/wigtown_lsu/config.mk)

.PHONY: hold-cells-top hold-cells-slice hold-cells-bad

# Count one level at one corner: $(call hold_cells,ODB,SPEF,SDC,CORNER,OUTPUT STEM,MORE SETTINGS)
define hold_cells
@mkdir -p $(dir $5)
@echo "hold cells: $4 corner, log in $5.log"
@for file in $1 $2 $3; do \
	[ -f $$file ] || { echo "hold cells: $$file is missing"; echo "HOLD CELLS FAIL"; exit 1; }; \
done
@HOLD_CELLS_ODB=$1 HOLD_CELLS_SPEF=$2 HOLD_CELLS_SDC=$3 HOLD_CELLS_CORNER=$4 HOLD_CELLS_FIGURES=$5.txt \
	HOLD_CELLS_MARGIN=$(HOLD_MARGIN) $6 \
	timeout $(FLAT_TIMEOUT) $(ROUTER) -exit $(LAYOUT_ROOT)/scripts/hold_cells.tcl > $5.log 2>&1 \
	&& status=0 || status=$$?; \
	[ $$status != 124 ] || echo "FAIL: no result within $(FLAT_TIMEOUT)" >> $5.log; \
	sed -n "/^Hold cells by class/,/^  all /p; /^[0-9]* hold cells of/p; /^FAIL:/p; /^HOLD CELLS/p" $5.log; \
	exit $$status
endef

hold-cells-top:
	$(call hold_cells,$(HOLD_TOP_ODB),$(HOLD_TOP_SPEF),$(FLAT_FUNC_SDC),slow,$(HOLD_DIR)/wigtown_lsu_slow,\
		HOLD_CELLS_BLOCKS=lsu_slice HOLD_CELLS_VIEWS=$(HOLD_SLICE_VIEWS)/lsu_slice_slow.lib)
	$(call hold_cells,$(HOLD_TOP_ODB),$(HOLD_TOP_SPEF),$(FLAT_FUNC_SDC),fast,$(HOLD_DIR)/wigtown_lsu_fast,\
		HOLD_CELLS_BLOCKS=lsu_slice HOLD_CELLS_VIEWS=$(HOLD_SLICE_VIEWS)/lsu_slice_fast.lib)

hold-cells-slice:
	$(call hold_cells,$(HOLD_SLICE_ODB),$(HOLD_SLICE_SPEF),$(LSU_SLICE_SDC),slow,$(HOLD_DIR)/lsu_slice_slow)
	$(call hold_cells,$(HOLD_SLICE_ODB),$(HOLD_SLICE_SPEF),$(LSU_SLICE_SDC),fast,$(HOLD_DIR)/lsu_slice_fast)

# Show that the count fails on a partition whose first hold cell drives nothing
hold-cells-bad:
	@mkdir -p $(HOLD_DIR)/bad
	HOLD_CASE_ODB=$(HOLD_SLICE_ODB) HOLD_CASE_OUTPUT=$(HOLD_DIR)/bad/dangling.odb \
		$(ROUTER) -exit $(LAYOUT_ROOT)/tests/cases/hold_cell_dangling.tcl > $(HOLD_DIR)/bad/dangling_case.log 2>&1
	@if $(MAKE) --no-print-directory hold-cells-one HOLD_ONE=$(HOLD_DIR)/bad/dangling.odb; then \
		echo "hold cells passed a hold cell that drives nothing"; exit 1; \
	elif grep -q "^FAIL: hold cells that reach no endpoint: 1 " $(HOLD_DIR)/bad/dangling.log; then \
		echo "hold cells failed the hold cell that drives nothing, as it should"; \
	else echo "hold cells failed the bad input, but not for the hold cell that drives nothing"; exit 1; fi

.PHONY: hold-cells-one
hold-cells-one:
	$(call hold_cells,$(HOLD_ONE),$(HOLD_SLICE_SPEF),$(LSU_SLICE_SDC),slow,$(HOLD_ONE:.odb=))

# Corridor of the late change over u_slice_nw, on the routed top
# The repaired database's DEF keeps the routing blockages, which the final
# DEF leaves out, so the check reads that one.
.PHONY: check-corridor check-corridor-bad
check-corridor: $(TOP_BUILD)/repair.done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_corridor --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS) $(SLICE_BUILD)/lsu_slice.lef) --def $(TOP_BUILD)/repair.def

# Show that the check fails on a signal wire across the corridor
check-corridor-bad: $(TOP_BUILD)/repair.done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/corridor_wire_def.py $(TOP_BUILD)/repair.def $(TOP_BUILD)/corridor_bad.def
	if $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_corridor --tech-lef $(PICTURE_TECH) \
		$(addprefix --lef ,$(PICTURE_LEFS) $(SLICE_BUILD)/lsu_slice.lef) --def $(TOP_BUILD)/corridor_bad.def; \
	then echo "check_corridor passed a bad input"; exit 1; \
	else echo "check_corridor rejected the bad input, as it should"; fi

# Hand-off views of the block: LEF and one timing view a corner of the top,
# each written in a session of its own from its final database, as for the
# partition
.PHONY: abstract-top
abstract-top: $(TOP_BUILD)/wigtown_lsu.lef $(foreach corner,slow typical fast,$(TOP_BUILD)/wigtown_lsu_$(corner).lib)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.done ;

$(TOP_BUILD)/wigtown_lsu.lef: $(TOP_BUILD)/final.done $(LAYOUT_FLOW)/common/abstract.tcl
	$(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/abstract.tcl \
		LAYOUT_ODB=$(TOP_BUILD)/final.odb LAYOUT_LEF=$@ RUN_LOG_NAME_STEM=abstract_lef)

$(TOP_BUILD)/abstract.sdc: $(WIGTOWN_LSU_SDC) $(LAYOUT_FLOW)/flow.mk
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell\|^[[:space:]]*set_case_analysis' $< > $@

$(TOP_BUILD)/wigtown_lsu_%.lib: $(TOP_BUILD)/final.done $(TOP_BUILD)/abstract.sdc $(LAYOUT_FLOW)/common/timing_view.tcl
	$(call layout_flow,wigtown_lsu,run RUN_SCRIPT=$(LAYOUT_FLOW)/common/timing_view.tcl \
		LAYOUT_ODB=$(TOP_BUILD)/final.odb LAYOUT_SDC=$(TOP_BUILD)/abstract.sdc LAYOUT_CORNER=$* \
		LAYOUT_SPEF=$(TOP_BUILD)/final.spef LAYOUT_LIB=$@ RUN_LOG_NAME_STEM=timing_view_$* \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_BUILD)/lsu_slice_typical.lib')

include $(LAYOUT_FLOW)/views.mk
