# Hand-off views

# Each level and revision gets one folder under build/views with its GDS, LEF
# abstract, Liberty at the slow, typical and fast corners, gate-level netlist,
# SPEF at each corner and the SDC of each mode, all from its final database.
# The kit has one set of extraction rules, so the three SPEF files hold the
# same parasitics under the corner's name.
VIEWS_DIR := $(LAYOUT_BUILD)/views
VIEW_LIB_CORNERS := slow typical fast
VIEW_SPEF_CORNERS := SS TT FF
ECO_BUILD ?= $(LAYOUT_BUILD)/wigtown_lsu_eco

.PHONY: views views-slice views-top views-eco check-views

views: views-slice views-top views-eco

# Files of one revision's views: $(call view_files,NAME)
view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_LIB_CORNERS),_$(corner).lib) \
	$(foreach corner,$(VIEW_SPEF_CORNERS),_$(corner).spef) _func.sdc _shift.sdc)

views-slice: $(call view_files,lsu_slice)
views-top: $(call view_files,wigtown_lsu)
views-eco: $(call view_files,wigtown_lsu_eco)

# Copy one view: $(call view_rule,NAME,SOURCE FOLDER,ABSTRACT STEM,FUNC SDC,SHIFT SDC)
define view_rule
$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/final.done
	@mkdir -p $$(@D)
	cp $(2)/final.gds $$@
$(VIEWS_DIR)/$(1)/$(1).v: $(2)/final.done
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@
$(VIEWS_DIR)/$(1)/$(1).lef: $(2)/$(3).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(2)/$(3)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(2)/final.done
	@mkdir -p $$(@D)
	cp $(2)/final.spef $$@
$(VIEWS_DIR)/$(1)/$(1)_func.sdc: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1)_shift.sdc: $(5)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call view_rule,lsu_slice,$(SLICE_BUILD),lsu_slice,$(LAYOUT_ROOT)/constraints/lsu_slice_func.sdc,$(LAYOUT_ROOT)/constraints/lsu_slice_shift.sdc))
$(eval $(call view_rule,wigtown_lsu,$(TOP_BUILD),wigtown_lsu,$(LAYOUT_ROOT)/constraints/wigtown_lsu_func.sdc,$(LAYOUT_ROOT)/constraints/wigtown_lsu_shift.sdc))
$(eval $(call view_rule,wigtown_lsu_eco,$(ECO_BUILD),wigtown_lsu_eco,$(ECO_BUILD)/wigtown_lsu_func.sdc,$(ECO_BUILD)/wigtown_lsu_shift.sdc))

# Abstract and timing views of the late change, written as the base's are
$(ECO_BUILD)/wigtown_lsu_eco.lef: $(ECO_BUILD)/final.done $(LAYOUT_FLOW)/common/abstract.tcl
	$(call layout_flow,wigtown_lsu,WORK_HOME=$(ECO_BUILD)/work run RUN_SCRIPT=$(LAYOUT_FLOW)/common/abstract.tcl \
		LAYOUT_ODB=$(ECO_BUILD)/final.odb LAYOUT_LEF=$@ RUN_LOG_NAME_STEM=abstract_lef)

$(ECO_BUILD)/abstract.sdc: $(ECO_BUILD)/wigtown_lsu_func.sdc $(LAYOUT_FLOW)/views.mk
	grep -v '^[[:space:]]*set_driving_cell\|^[[:space:]]*set_case_analysis' $< > $@

$(ECO_BUILD)/wigtown_lsu_eco_%.lib: $(ECO_BUILD)/final.done $(ECO_BUILD)/abstract.sdc $(LAYOUT_FLOW)/common/timing_view.tcl
	$(call layout_flow,wigtown_lsu,WORK_HOME=$(ECO_BUILD)/work run RUN_SCRIPT=$(LAYOUT_FLOW)/common/timing_view.tcl \
		LAYOUT_ODB=$(ECO_BUILD)/final.odb LAYOUT_SDC=$(ECO_BUILD)/abstract.sdc LAYOUT_CORNER=$* \
		LAYOUT_SPEF=$(ECO_BUILD)/final.spef LAYOUT_LIB=$@ RUN_LOG_NAME_STEM=timing_view_$* \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_BUILD)/lsu_slice_typical.lib')

# Check that every view is there and not empty, and that each netlist, LEF
# and Liberty file names its design: $(call check_views,FOLDER)
define check_views
@failed=0; \
for name in lsu_slice wigtown_lsu wigtown_lsu_eco; do \
	design=$${name%_eco}; \
	count=$$(ls $(1)/$$name 2>/dev/null | wc -l); \
	[ $$count -eq 11 ] || { echo "views: $$name has $$count files, not 11"; failed=1; }; \
	for file in $(1)/$$name/*; do [ -s $$file ] || { echo "views: $$file is empty or missing"; failed=1; }; done; \
	grep -q "^module $$design\b" $(1)/$$name/$$name.v 2>/dev/null || { echo "views: $$name.v has no module $$design"; failed=1; }; \
	grep -q "^MACRO $$design$$" $(1)/$$name/$$name.lef 2>/dev/null || { echo "views: $$name.lef has no macro $$design"; failed=1; }; \
	for corner in $(VIEW_LIB_CORNERS); do \
		grep -q "cell *( *\"\?$$design\"\? *)" $(1)/$$name/$${name}_$$corner.lib 2>/dev/null \
			|| { echo "views: $${name}_$$corner.lib has no cell $$design"; failed=1; }; \
	done; \
	echo "views: $$name, $$count files"; \
done; \
if [ $$failed -eq 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; exit 1; fi
endef

check-views: views
	$(call check_views,$(VIEWS_DIR))

# Show that the check fails on a set of views with one Liberty file emptied
check-views-bad: views
	rm -rf $(VIEWS_DIR)_bad && cp -r $(VIEWS_DIR) $(VIEWS_DIR)_bad
	: > $(VIEWS_DIR)_bad/wigtown_lsu/wigtown_lsu_fast.lib
	@if $(MAKE) --no-print-directory check-views-in VIEWS_CHECKED=$(VIEWS_DIR)_bad; then \
		echo "check-views passed a set with an empty Liberty file"; exit 1; \
	else echo "check-views rejected the set with an empty Liberty file, as it should"; fi

.PHONY: check-views-bad check-views-in
check-views-in:
	$(call check_views,$(VIEWS_CHECKED))
