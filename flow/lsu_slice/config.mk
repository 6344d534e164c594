# lsu_slice layout settings

# Each section below holds the settings of one stage, in flow order. A
# stage is redone when the text above the next stage's heading changes, so
# keep every setting in the first stage that reads it.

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

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export SKIP_REPORT_METRICS = 1

# Setup repair margin, in ps, from the floorplan on
export SETUP_SLACK_MARGIN = 10

## Floorplan

# Outline
# The outline is computed from the netlist in outline.tcl: cells (flops at
# their scan twin's size), taps and SRAMs over the core at this utilization,
# with the die half again as tall as wide.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/lsu_slice/outline.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/lsu_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/common/post_floorplan.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/lsu_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
# The SRAMs' pins are on M4, whose tracks lie 0.048 um apart
export SRAM_PIN_PITCH = 0.048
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

# Placement density
export PLACE_DENSITY = 0.60

## Placement

# Scan chains, stitched by location after global placement
# A chain is named by its clock port and the range of its scan_in indices.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = clk:0-15
export SCAN_FIRST_STAGES = *u_sync_*.meta* *_reset.stage1*

# Port buffers
# Ports are registered on both sides of the boundary, so the placer adds no
# buffer of its own in front of the register.
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/common/pre_resize.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export PORT_BUFFER_SKIP = clk
# Repair may size or remove the port buffers. Held at BUFx4, those on the
# outputs gave the timing views weaker drivers, and the top buffered the
# nets behind them further.
export PORT_BUFFER_HOLD = 0
export DONT_BUFFER_PORTS = 1

# Slew and load targets below the limits, in percent
# Detailed routing lengthens nets past the estimate that repair sees, and a
# partition of the first full pass missed the 0.32 ns slew limit by 18 ps on
# a rebuffered net that repair had judged inside it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

## Clock tree

include $(LAYOUT_DIR)/common/clock.mk
export LAYOUT_FUNC_SDC = $(LAYOUT_DIR)/../constraints/lsu_slice_func.sdc
export LAYOUT_SHIFT_SDC = $(LAYOUT_DIR)/../constraints/lsu_slice_shift.sdc

# Hold repair margin, in ps
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
# Most that hold repair may add, in percent of the cells
export HOLD_BUFFER_PERCENT = 40

## Routing

# Mend what markers detailed routing leaves before fill
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/../tools/route_finish.tcl

## Routed repair

# Slack to aim for on extracted parasitics, in ps
# Sign-off's own extraction reads setup a few ps apart from the router's.
export ROUTED_SETUP_MARGIN = 5
# Hold inside the block reads up to 6 ps worse in flat timing than alone, so
# the block keeps that much in hand.
export ROUTED_HOLD_MARGIN = 5

## Final

# GDS
# The cells of every threshold voltage in use are merged, and the SRAMs have
# abstract views only.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fake.*
