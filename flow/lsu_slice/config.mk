# lsu_slice layout settings

export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = lsu_slice
export DESIGN_NICKNAME = lsu_slice
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LSU_SLICE_NETLIST)
export SDC_FILE = $(LSU_SLICE_SDC)
export ASAP7_USE_VT = RVT LVT SLVT

# Staging SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners
# The SRAM view is typical only, so both corners carry it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical view for the top's sign-off, written like the other two
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is computed from the netlist in outline.tcl: cells (flops at
# their scan twin's size), taps and SRAMs over the core at this utilization,
# with the die half again as tall as wide.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/lsu_slice/outline.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/lsu_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/common/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/lsu_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
# M5 straps are the block's supply pins. pins.tcl keeps signal pins off
# their tracks, so both read these figures.
export PDN_TCL = $(LAYOUT_DIR)/lsu_slice/pdn.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 2.7

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
# Ports are registered on both sides of the boundary, so a port buffer
# would only add a stage in front of the register.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
