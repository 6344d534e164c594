# Wigtown-LSU

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# The equivalence checker refuses paths through links, and build/ may be one
BUILD_REAL = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))

# Layout flow, which takes the functional constraints of each level
LSU_SLICE_SDC := $(abspath constraints/lsu_slice_func.sdc)
WIGTOWN_LSU_SDC := $(abspath constraints/wigtown_lsu_func.sdc)

include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
SLICE_BUILD ?= $(abspath $(BUILD))/lsu_slice

# Sources of each level, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
SLICE_RTL := $(call design_files,designs/lsu_slice.json)
TOP_RTL := $(call design_files,designs/wigtown_lsu.json)
MODELS := $(wildcard rtl/models/*.v)

SLICE_MACROS := fakeram7_64x256
TOP_MACROS := fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64

# Units of each level, kept as modules only when the size is counted by unit
SLICE_UNITS := lsu_slice_in lsu_addr_pipe lsu_stage_buf lsu_slice_out
TOP_UNITS := lsu_reset_sync lsu_config lsu_ring_station lsu_op_in lsu_desc_cache lsu_dispatch lsu_coalescer \
	lsu_crossbar lsu_merge_buffer lsu_l1_req lsu_return_stage

# Stage stamps
# A stamp holds the digest of a stage's inputs and is rewritten only when that
# digest changes, so a stage is redone for new content and never for new dates.
# $1 words that also count, such as parameters and tool versions
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $1 "$(tool_versions)"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

FORCE:

.PHONY: synth synth-slice synth-top synth-slice-pipes5 cell-count-slice cell-count-top cell-count-bad bench model lint early early-slice early-top signoff signoff-slice signoff-top signoff-eco \
	equiv-slice ci ci-design ci-design-slice ci-design-top ci-place ci-equiv ci-early-slice ci-early-top ci-floorplan clean

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

synth: synth-slice synth-top

synth-slice: $(SYNTH_DIR)/lsu_slice/lsu_slice.v
synth-top: $(SYNTH_DIR)/wigtown_lsu/wigtown_lsu.v

$(SYNTH_DIR)/lsu_slice/inputs.sha: designs/lsu_slice.json $(SLICE_RTL) constraints/lsu_slice_func.sdc $(SYNTH_INPUTS) FORCE
	$(call digest)

$(SYNTH_DIR)/lsu_slice/lsu_slice.v: $(SYNTH_DIR)/lsu_slice/inputs.sha
	$(call synthesize,lsu_slice,$(@D),constraints/lsu_slice_func.sdc,$(SLICE_MACROS),,,$(SLICE_RTL))

$(SYNTH_DIR)/wigtown_lsu/inputs.sha: designs/wigtown_lsu.json $(TOP_RTL) constraints/wigtown_lsu_func.sdc $(SYNTH_INPUTS) FORCE
	$(call digest)

# The partition is hardened on its own, so the top takes it as a black box
$(SYNTH_DIR)/wigtown_lsu/wigtown_lsu.v: $(SYNTH_DIR)/wigtown_lsu/inputs.sha
	$(call synthesize,wigtown_lsu,$(@D),constraints/wigtown_lsu_func.sdc,$(TOP_MACROS),lsu_slice,,$(TOP_RTL))

# Trial of the partition with five address pipes; the RTL keeps its default
synth-slice-pipes5: $(SYNTH_DIR)/lsu_slice_pipes5/lsu_slice.v

$(SYNTH_DIR)/lsu_slice_pipes5/inputs.sha: designs/lsu_slice.json $(SLICE_RTL) constraints/lsu_slice_func.sdc $(SYNTH_INPUTS) FORCE
	$(call digest,ADDRESS_PIPES=5)

$(SYNTH_DIR)/lsu_slice_pipes5/lsu_slice.v: $(SYNTH_DIR)/lsu_slice_pipes5/inputs.sha
	$(call synthesize,lsu_slice,$(@D),constraints/lsu_slice_func.sdc,$(SLICE_MACROS),,ADDRESS_PIPES=5,$(SLICE_RTL))

# Equivalence of a partition netlist with its RTL
# By default the synthesized netlist; CI names the last netlist of the layout flow.
SLICE_PROVED_NETLIST ?= $(SYNTH_DIR)/lsu_slice/lsu_slice.v
SLICE_SRAM_LIBS = $(foreach macro,$(SLICE_MACROS),$(ASAP7_NLDM)/$(macro).lib)
TOP_SRAM_LIBS = $(foreach macro,$(TOP_MACROS),$(ASAP7_NLDM)/$(macro).lib)

equiv-slice: $(SLICE_PROVED_NETLIST) $(SYNTH_DIR)/lsu_slice/lsu_slice.v
	$(call prove,lsu_slice,$(BUILD_REAL)/equiv/lsu_slice,$(abspath $(SLICE_PROVED_NETLIST)),$(abspath $(SLICE_RTL)),$(abspath $(SYNTH_DIR)/lsu_slice/stages),clk,$(SLICE_SRAM_LIBS))

# Testbench, protocol models and lint
bench:
	@if [ -f tb/run_bench.sh ]; then bash tb/run_bench.sh; else echo "bench: tb/run_bench.sh is missing"; exit 1; fi

model:
	$(MAKE) -C model

# The kit cells that the RTL instantiates are declared by their ports, since lint reads no Liberty
LINT_DIR := $(BUILD)/lint

lint:
	@mkdir -p $(LINT_DIR)
	@printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\nmodule AND2x2_ASAP7_75t_R (input A, input B, output Y);\nendmodule\n' > $(LINT_DIR)/cells.v
	$(call lint,lsu_slice,$(SLICE_RTL),$(MODELS) $(LINT_DIR)/cells.v)
	$(call lint,wigtown_lsu,$(TOP_RTL),$(MODELS) $(LINT_DIR)/cells.v)

# Early sign-off of constraints (and taps, on a placed layout)
# Each level takes its synthesized netlist unless a placed DEF is named.
SLICE_EARLY ?= $(SYNTH_DIR)/lsu_slice/lsu_slice.v
TOP_EARLY ?= $(SYNTH_DIR)/wigtown_lsu/wigtown_lsu.v

early: early-slice early-top

early-slice: $(SLICE_EARLY)
	signoff run -j $(THREADS) signoff/lsu_slice.toml --early $< --out $(BUILD)/signoff/lsu_slice.early

# The top reads the partition's abstract, which the layout flow writes from
# the placed partition, one timing view a corner
SLICE_VIEWS = $(SLICE_BUILD)/lsu_slice.lef $(foreach corner,slow typical fast,$(SLICE_BUILD)/lsu_slice_$(corner).lib)

early-top: $(TOP_EARLY) $(SLICE_VIEWS)
	signoff run -j $(THREADS) signoff/wigtown_lsu.toml --early $< --out $(BUILD)/signoff/wigtown_lsu.early

# Netlist of the placed partition, for the equivalence check in CI
PLACED_DIR := $(BUILD)/flow_synth/lsu_slice

$(PLACED_DIR)/place.sha: $(SLICE_BUILD)/place.odb FORCE
	$(call digest)

$(PLACED_DIR)/place.v: $(PLACED_DIR)/place.sha
	$(call database_to_verilog,$(SLICE_BUILD)/place.odb,$@)

# Placed cells of each level's final DEF by kind
# Cells are told apart by name, so the count reads the synthesized netlist that
# the layout took. A cell that no rule names fails the count.
CELL_COUNT_DIR := $(BUILD)/cell_count
CELL_COUNT_SLICE_DEF ?= $(SLICE_BUILD)/final.def
CELL_COUNT_TOP_DEF ?= $(BUILD)/wigtown_lsu/final.def
CELL_COUNT_SLICE_NETLIST ?= $(SYNTH_DIR)/lsu_slice/lsu_slice.v
CELL_COUNT_TOP_NETLIST ?= $(SYNTH_DIR)/wigtown_lsu/wigtown_lsu.v

# $1 level, $2 DEF, $3 netlist, $4 log
define cell_count
@mkdir -p $(dir $4)
python3 scripts/cell_count --level $1 --def $2 --netlist $3 > $4 2>&1 && status=0 || status=$$?; cat $4; exit $$status
endef

cell-count-slice:
	$(call cell_count,lsu_slice,$(CELL_COUNT_SLICE_DEF),$(CELL_COUNT_SLICE_NETLIST),$(CELL_COUNT_DIR)/lsu_slice.log)

cell-count-top:
	$(call cell_count,wigtown_lsu,$(CELL_COUNT_TOP_DEF),$(CELL_COUNT_TOP_NETLIST),$(CELL_COUNT_DIR)/wigtown_lsu.log)

# The partition's DEF with one cell that no rule names must fail on that cell
cell-count-bad:
	@mkdir -p $(CELL_COUNT_DIR)/bad
	python3 tests/cases/cell_count_bad_def.py $(CELL_COUNT_SLICE_DEF) $(CELL_COUNT_DIR)/bad/lsu_slice.def
	@if python3 scripts/cell_count --level lsu_slice --def $(CELL_COUNT_DIR)/bad/lsu_slice.def \
		--netlist $(CELL_COUNT_SLICE_NETLIST) > $(CELL_COUNT_DIR)/bad/lsu_slice.log 2>&1; then \
		echo "cell count: passed a cell that no rule names, so it proves nothing"; exit 1; \
	elif grep -q "no rule for spare_gate_0 " $(CELL_COUNT_DIR)/bad/lsu_slice.log; then \
		grep "no rule\|FAIL" $(CELL_COUNT_DIR)/bad/lsu_slice.log; \
		echo "cell count: fails on a cell that no rule names, as it must"; \
	else cat $(CELL_COUNT_DIR)/bad/lsu_slice.log; echo "cell count: failed, but not on the unnamed cell"; exit 1; fi

# Continuous integration
# The partition is placed through global placement, its placed netlist is
# proved against the RTL, its early checks take the placed DEF, and the top's
# take the abstract written from it. Steps that need the placement are not run
# when it fails.
ci: check-tools
	@passed=0; failed=0; \
	step() { if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$1 failed"; fi; }; \
	step ci-design; \
	if $(MAKE) --no-print-directory ci-place; then \
		passed=$$((passed + 1)); step ci-equiv; step ci-early-slice; step ci-early-top; step ci-floorplan; \
	else \
		failed=$$((failed + 5)); echo "ci: ci-place failed, so the four steps after it did not run"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Both levels simulate the top's bench, so they run side by side on half the threads each
HALF_THREADS := $(shell echo $$(( $(THREADS) / 2 )))

ci-design:
	$(MAKE) -j2 --output-sync ci-design-slice ci-design-top

ci-design-slice:
	signoff run -j $(HALF_THREADS) signoff/lsu_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/lsu_slice.design

ci-design-top:
	signoff run -j $(HALF_THREADS) signoff/wigtown_lsu.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/wigtown_lsu.design

ci-place: synth-slice
	$(MAKE) floorplan-slice
	$(MAKE) place-slice

ci-equiv:
	$(MAKE) $(PLACED_DIR)/place.v
	$(MAKE) equiv-slice SLICE_PROVED_NETLIST=$(PLACED_DIR)/place.v

ci-early-slice:
	$(MAKE) early-slice SLICE_EARLY=$(SLICE_BUILD)/place.def

ci-early-top:
	$(MAKE) early-top SLICE_ABSTRACT_FROM=place

ci-floorplan:
	$(MAKE) check-floorplan-slice

# Whole build and sign-off
# Every level from synthesis to GDS, the partition's abstract from its final
# database, then the sign-off command on each level and the project's own
# checks, with independent steps side by side (scripts/signoff_all, which
# logs each step under $(BUILD)/signoff_steps). Each step runs even when one
# before it failed, unless it needs that step's result, and the summary
# lists every failure.
SIGNOFF_THREADS ?= 8

signoff: check-tools
	MAKE="$(MAKE)" scripts/signoff_all $(BUILD)/signoff_steps

# The steps that scripts/signoff_all runs besides the checks' own targets
build-slice:
	$(MAKE) synth final-slice abstract-slice

build-top:
	$(MAKE) final-top abstract-top

# The sign-off command on each level, one whole run at a time
# At the top the deck takes 60 to 100 minutes on 8 threads, beside the
# constraint audit's two hours on one. TOP_DECK = 0 leaves it out, which
# makes a run partial, for runs while other groups are open; signoff-top-drc
# and signoff-eco-drc then run the deck alone.
TOP_DECK ?= 1
# Extra words for every run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
TOP_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
top_only = $(if $(filter 1,$(TOP_DECK)),,--only $(TOP_CHECKS))

.PHONY: signoff-top-drc signoff-eco-drc build-slice build-top

signoff-slice:
	signoff run -j $(SIGNOFF_THREADS) signoff/lsu_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lsu_slice

signoff-top:
	signoff run -j $(SIGNOFF_THREADS) signoff/wigtown_lsu.toml $(SIGNOFF_FLAGS) $(top_only) --out $(BUILD)/signoff/wigtown_lsu

signoff-eco:
	signoff run -j $(SIGNOFF_THREADS) signoff/wigtown_lsu_eco.toml $(SIGNOFF_FLAGS) $(top_only) --out $(BUILD)/signoff/wigtown_lsu_eco

signoff-top-drc:
	signoff run -j $(SIGNOFF_THREADS) signoff/wigtown_lsu.toml --only drc --out $(BUILD)/signoff/wigtown_lsu_drc

signoff-eco-drc:
	signoff run -j $(SIGNOFF_THREADS) signoff/wigtown_lsu_eco.toml --only drc --out $(BUILD)/signoff/wigtown_lsu_eco_drc

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow_synth $(BUILD)/equiv $(BUILD)/signoff $(BUILD)/lint
