# wigtown_lsu layout settings

export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = wigtown_lsu
export DESIGN_NICKNAME = wigtown_lsu
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WIGTOWN_LSU_NETLIST)
export SDC_FILE = $(WIGTOWN_LSU_SDC)
export ASAP7_USE_VT = RVT LVT SLVT

# SRAMs and the partition's abstract
SRAM_VIEWS = fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(view).lef) \
	$(SLICE_BUILD)/lsu_slice.lef
export ADDITIONAL_LIBS = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib)

# Corners
# Each corner takes the partition's timing view written for it alone.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_BUILD)/lsu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_BUILD)/lsu_slice_fast.lib

# Floorplan
# The die is built from the partition's abstract, the column channel and a
# spine band sized so that the top's own cells, taps, SRAMs and port buffers
# take this share of the core outside the partitions.
export OUTLINE_UTILIZATION = 54
export OUTLINE_MARGIN = 1.08
export OUTLINE_CHANNEL = 12
export OUTLINE_SPINE_LEAST = 50
export OUTLINE_PORT_BUFFER = BUFx2_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/wigtown_lsu/outline.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/wigtown_lsu/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/common/scan_swap.tcl

# Macros, placement regions and the late change's corridor
# The corridor on M6 and M7 over u_slice_nw holds 540 return wires at this
# share of the tracks.
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/wigtown_lsu/macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/wigtown_lsu/keepouts.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CORRIDOR_WIRES = 540
export CORRIDOR_TRACK_SHARE = 0.7
export REGION_DENSITY = 0.5

# Power grid
export PDN_TCL = $(LAYOUT_DIR)/wigtown_lsu/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/wigtown_lsu/power_sources.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 2.7
export POWER_SOURCE_PITCH = 50
export POWER_SOURCES = $(TOP_BUILD)/power_sources.toml
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/wigtown_lsu/layer_rc.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Port buffers stay: the late change moves the return bus's output buffers.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY_LB_ADDON = 0.2
export SKIP_REPORT_METRICS = 1
