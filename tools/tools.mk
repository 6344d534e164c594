# Tool commands for the Makefile

# Tools
SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
ROUTER ?= laypnr
export SIMULATOR ?= poppy

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(strip $1),'$(item)'))]

# Stop at once where a tool is missing
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(ROUTER) $(SIMULATOR) $(EQUIV_TOOL); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

# Versions, part of every stage's digest
tool_versions = $(shell $(SYNTH_TOOL) --version 2>&1; $(EQUIV_TOOL) --version 2>&1)

# Slow-corner libraries for the equivalence checker: every threshold voltage
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_slow_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

# Synthesize a level
# $1 top, $2 output folder, $3 constraints, $4 macros, $5 black boxes, $6 parameters, $7 RTL files,
# $8 modules kept (none for the layout's netlist)
define synthesize
	@mkdir -p $2
	@printf '%s\n' $7 > $2/files.txt
	$(SYNTH_TOOL) --run-record $2/run.json tools/synth.tcl top=$1 out=$2 files=$2/files.txt sdc=$3 \
		threads=$(THREADS) macros="$4" blackboxes="$5" parameters="$6" keep="$8" > $2/synth.log 2>&1 \
		|| { tail -30 $2/synth.log; exit 1; }
	@grep -h "^synthesis:\|FLOW-04[0-2]" $2/synth.log
endef

# Synthesis of each level with its units kept as modules, for counting only
# Kept borders stop some optimisation across them, so the units' sum may differ
# from the flat level of `make synth` by UNITS_CELL_TOLERANCE percent of its
# cells and UNITS_AREA_TOLERANCE percent of its area. Registers must match.
UNITS_DIR = $(BUILD)/synth_units
UNITS_CELL_TOLERANCE ?= 6
UNITS_AREA_TOLERANCE ?= 2
unit_size = python3 scripts/unit_size --top $1 --flat $2 --kept $3 $(foreach lib,$(asap7_slow_libs) $4,--liberty $(lib)) \
	$(foreach box,$5,--black-box $(box)) --cell-tolerance $(UNITS_CELL_TOLERANCE) \
	--area-tolerance $(UNITS_AREA_TOLERANCE) --table $(dir $3)units.txt

.PHONY: synth-units synth-units-slice synth-units-top synth-units-bad
synth-units: synth-units-slice synth-units-top

synth-units-slice: $(BUILD)/synth/lsu_slice/lsu_slice.v
	$(call synthesize,lsu_slice,$(UNITS_DIR)/lsu_slice,constraints/lsu_slice_func.sdc,$(SLICE_MACROS),,,$(SLICE_RTL),$(SLICE_UNITS))
	$(call unit_size,lsu_slice,$<,$(UNITS_DIR)/lsu_slice/lsu_slice.v,$(SLICE_SRAM_LIBS))

synth-units-top: $(BUILD)/synth/wigtown_lsu/wigtown_lsu.v
	$(call synthesize,wigtown_lsu,$(UNITS_DIR)/wigtown_lsu,constraints/wigtown_lsu_func.sdc,$(TOP_MACROS),lsu_slice,,$(TOP_RTL),$(TOP_UNITS))
	$(call unit_size,wigtown_lsu,$<,$(UNITS_DIR)/wigtown_lsu/wigtown_lsu.v,$(TOP_SRAM_LIBS),lsu_slice)

# The partition's kept netlist with one flip-flop left out must fail on its registers
synth-units-bad: $(UNITS_DIR)/lsu_slice/lsu_slice.v
	@mkdir -p $(UNITS_DIR)/bad
	python3 tests/cases/unit_size_bad_netlist.py $(UNITS_DIR)/lsu_slice/lsu_slice.v $(UNITS_DIR)/bad/lsu_slice.v
	@if $(call unit_size,lsu_slice,$(BUILD)/synth/lsu_slice/lsu_slice.v,$(UNITS_DIR)/bad/lsu_slice.v,$(SLICE_SRAM_LIBS)) \
		> $(UNITS_DIR)/bad/unit_size.log 2>&1; then \
		echo "unit size: passed a netlist short of a register, so it proves nothing"; exit 1; \
	elif grep -q "FAIL: the units hold [0-9]* registers, the flat level [0-9]*$$" $(UNITS_DIR)/bad/unit_size.log; then \
		grep "FAIL" $(UNITS_DIR)/bad/unit_size.log; echo "unit size: fails on a netlist short of a register, as it must"; \
	else cat $(UNITS_DIR)/bad/unit_size.log; echo "unit size: failed, but not on the register"; exit 1; fi

# Lint a level's RTL, kit cells and macro models read as trusted
# $1 top, $2 RTL files, $3 trusted models
define lint
	$(SYNTH_TOOL) lint --rules chip --rising-only --top $1 --empty-blackboxes \
		$(foreach model,$3,--ours $(model)) $2
endef

# Prove a netlist equal to the RTL
# $1 top, $2 work folder (no link on its path), $3 netlist, $4 RTL files, $5 synthesis stages, $6 clocks, $7 macro libraries
# The scan chains are not in the RTL, so scan_en is held at 0 and scan_out is
# taken off the reference and off a copy of the netlist. Scan inputs that are
# still open before the chains are stitched are tied low in that copy.
define prove
	@rm -rf $2 && mkdir -p $2/reference $2/candidate
	$(SYNTH_TOOL) ref --top $1 $(foreach lib,$(asap7_slow_libs) $7,--lib $(lib)) \
		--remove-port scan_out -o $2/reference/reference.v $4 > $2/reference.log 2>&1 \
		|| { tail -20 $2/reference.log; exit 1; }
	perl -0777 -pe 's/(\bmodule\s+$1\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/; \
		s/(\bSDFH\w+\s+\S+\s*\()(?![^;]*\.SI\()/$$1.SI(1\x27b0), /g' \
		$3 > $2/candidate/netlist.v
	cp -r $5 $2/stages
	@{ echo "input_paths:"; \
	  echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"; \
	  echo "  - ['candidate/netlist.v', 'reference/reference.v.boxes']"; \
	  echo "verilog_design1_top: $1"; \
	  echo "verilog_design2_top: $1"; \
	  echo "liberty_files: $(call yaml_list,$(asap7_slow_libs) $7)"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$6)"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [stages]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $2/job.yaml
	cd $2 && { $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; }; tail -5 eqcheck.out; \
		echo "equivalence of $1: exit $$status"; exit $$status
endef

# Write a placed database as a Verilog netlist, without taps and fill
# $1 database, $2 netlist
define database_to_verilog
	@mkdir -p $(dir $2)
	echo 'read_db $1; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $2' > $2.tcl
	$(ROUTER) -no_init -exit $2.tcl > $2.log 2>&1 || { tail -20 $2.log; exit 1; }
endef

# Four-state reset check of the top's RTL
# No control output may be unknown once reset has acted. The run with
# +skip_reset shows that the check fails when no reset is applied.
# The RTL instantiates the kit's clock gate and the reset bypass gate
ASAP7_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
RESET_CHECK_DIR = $(BUILD)/reset_check

.PHONY: reset-check reset-check-bad
reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	$(SIMULATOR) sim -nospecify --top reset_check_tb --seed 1 $(ASAP7_SEQ_MODEL) $(MODELS) $(TOP_RTL) \
		tb/reset_check_tb.sv > $(RESET_CHECK_DIR)/rtl.log 2>&1 || { tail -30 $(RESET_CHECK_DIR)/rtl.log; exit 1; }
	@grep "^reset check\|RESET CHECK" $(RESET_CHECK_DIR)/rtl.log
	@tail -1 $(RESET_CHECK_DIR)/rtl.log | grep -q "RESET CHECK PASS" || grep -q "RESET CHECK PASS" $(RESET_CHECK_DIR)/rtl.log

reset-check-bad:
	@mkdir -p $(RESET_CHECK_DIR)
	@if $(SIMULATOR) sim -nospecify --top reset_check_tb --seed 1 $(ASAP7_SEQ_MODEL) $(MODELS) $(TOP_RTL) \
		tb/reset_check_tb.sv +skip_reset > $(RESET_CHECK_DIR)/bad.log 2>&1; then \
		echo "reset check: passed without reset, so it proves nothing"; exit 1; \
	else grep "RESET CHECK FAIL" $(RESET_CHECK_DIR)/bad.log && echo "reset check: fails without reset, as it must"; fi

# Scan shift simulation of a level's netlist
# Chain lengths are compared with the stitch report of the netlist's own run;
# an empty report name leaves only the check of their sum.
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_SLICE_NETLIST ?= $(BUILD)/lsu_slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/wigtown_lsu/final.v
SCAN_SLICE_CHAINS ?= $(BUILD)/lsu_slice/scan_chains.rpt
SCAN_TOP_CHAINS ?= $(BUILD)/wigtown_lsu/scan_chains.rpt
SCAN_THREADS ?= 4

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad
scan-shift-slice:
	tools/scan_shift.sh level=lsu_slice out=$(SCAN_SHIFT_DIR)/lsu_slice slice=$(SCAN_SLICE_NETLIST) \
		slice_chains=$(SCAN_SLICE_CHAINS) threads=$(SCAN_THREADS)

scan-shift-top:
	tools/scan_shift.sh level=wigtown_lsu out=$(SCAN_SHIFT_DIR)/wigtown_lsu slice=$(SCAN_SLICE_NETLIST) \
		top=$(SCAN_TOP_NETLIST) slice_chains=$(SCAN_SLICE_CHAINS) top_chains=$(SCAN_TOP_CHAINS) \
		threads=$(SCAN_THREADS)

# A partition netlist with one flop left out of a chain must fail on the
# count of its flops, which needs no report
scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_DIR)/bad
	python3 tests/cases/scan_shift_bad_netlist.py $(SCAN_SLICE_NETLIST) $(SCAN_SHIFT_DIR)/bad/lsu_slice.v
	@if tools/scan_shift.sh level=lsu_slice out=$(SCAN_SHIFT_DIR)/bad slice=$(SCAN_SHIFT_DIR)/bad/lsu_slice.v \
		slice_chains=$(SCAN_SLICE_CHAINS) threads=$(SCAN_THREADS); then \
		echo "scan shift: passed a chain that skips a flop, so it proves nothing"; exit 1; \
	elif grep -q "ERROR lsu_slice chains 0 to 15 hold .* but the netlist has" $(SCAN_SHIFT_DIR)/bad/sim.log; then \
		echo "scan shift: fails on a chain that skips a flop, as it must"; \
	else echo "scan shift: failed, but not on the skipped flop"; exit 1; fi
