# wigtown_lsu layout settings

# Each section below holds the settings of one stage, in flow order. A
# stage is redone when the text above the next stage's heading changes, so
# keep every setting in the first stage that reads it.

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

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# Setup repair margin, in ps, from the floorplan on
export SETUP_SLACK_MARGIN = 10

## Floorplan

# Outline
# The die is built from the partition's abstract, the column channel and a
# spine band sized so that the top's own cells, taps, SRAMs and port buffers
# take this share of the core outside the partitions. With every partition
# pin on the spine edge the column channel only carries the north pins'
# wires down to the spine, and a 4 um channel holds no rows.
export OUTLINE_UTILIZATION = 54
# Keep the core as tall as the first RTL freeze made it (die 206.496 x
# 397.710 um), so that RTL mends after it do not move the chip's floorplan;
# the outline script still reports the height that 54% would give.
export OUTLINE_CORE_HEIGHT = 395.55
export OUTLINE_MARGIN = 1.08
export OUTLINE_CHANNEL = 4
export OUTLINE_SPINE_LEAST = 50
export OUTLINE_PORT_BUFFER = BUFx4_ASAP7_75t_R
export OUTLINE_PORT_BUFFER_PORTS = ret_out*
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/wigtown_lsu/outline.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/wigtown_lsu/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/common/post_floorplan.tcl

# Macros, placement regions and the late change's corridor
# The corridor on M6 and M7 over u_slice_nw holds 540 return wires at this
# share of the tracks. The return register takes a strip this long (um) on
# the north spine edge, and the west crossbar stands this far (um) east of
# its staged-data pins, clear of the operand ports' entry at the west edge.
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/wigtown_lsu/macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/wigtown_lsu/keepouts.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CORRIDOR_WIRES = 540
export CORRIDOR_TRACK_SHARE = 0.7
export REGION_DENSITY = 0.5
export RETURN_STRIP = 80
export CROSSBAR_WEST_SHIFT = 20
# Open rows (um) between the west pins and the first cells over the band
export WEST_PIN_STRIP = 4

# Power grid
# The grid is derived in the floorplan document (Power grid).
export PDN_TCL = $(LAYOUT_DIR)/wigtown_lsu/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/wigtown_lsu/power_sources.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
# The band's M5 straps stand twice as far apart as in the partitions west of
# x = PDN_M5_EAST_FROM (um), and the first column stands clear of the west pins
export PDN_M5_PITCH = 10.8
export PDN_M5_OFFSET = 5.4
export PDN_M5_EAST_FROM = 96
export PDN_M5_EAST_PITCH = 5.4
export PDN_M5_EAST_OFFSET = 2.7
export PDN_M8_WIDTH = 2.0
export PDN_M8_SPACING = 1.0
export PDN_M8_PITCH = 6.0
export PDN_M9_WIDTH = 2.0
export PDN_M9_SPACING = 1.0
export PDN_M9_PITCH = 6.0
export PDN_PIN_M8_PITCH = 6.0
export PDN_PIN_M8_WIDTH = 0.48
export PDN_PIN_M8_SPACING = 0.12
export PDN_PIN_M8_PAIRS = 3
export PDN_SRAM_M5_WIDTH = 0.408
export PDN_SRAM_M5_SPACING = 0.072
# Pitch of each SRAM's strap pairs. The 64x256 at the east edge draws the
# least drop for its size, and the L1 ports' M6 wires cross it to the west:
# at 2.7 um its strap stacks took their tracks, and detailed routing left
# 884 markers over and above it.
export PDN_SRAM_M5_PITCH = fakeregfile_64x64 2.7 fakeram7_64x21 2.7 fakeram7_64x256 8.1
export PDN_SRAM_HALO = 0.5
# Rows of cuts in an M5 to M8 stack: in the band, over the partitions' pins
# and over the SRAMs
export PDN_BAND_STACK_ROWS = 2
export PDN_PIN_STACK_ROWS = 6
export PDN_SRAM_STACK_ROWS = fakeregfile_64x64 4 fakeram7_64x21 4 fakeram7_64x256 2
# Chip bumps of each rail, and the feed points that sign-off takes under them
export POWER_BUMP_PITCH = 50
export POWER_BUMP_SIZE = 16
export POWER_BUMP_ORIGIN = 15.75 11.35
export POWER_SOURCES = $(TOP_BUILD)/power_sources.toml

# Global routing capacity
# The global route counts capacity after the adjustments in fastroute.tcl,
# which the floorplan stores for every later stage.
export FASTROUTE_TCL = $(LAYOUT_DIR)/wigtown_lsu/fastroute.tcl

# Placement density
# Keep the band's cells near its mean density, so that no crowd of cells
# adds its own wiring to the through traffic
export PLACE_DENSITY_LB_ADDON = 0.05

## Placement

# Scan chains, stitched by location after global placement
# A chain is named by its clock port and the range of its scan_in indices.
# The same hook then moves each return input's buffer east along the return
# register's strip until it stands within RETURN_INPUT_REACH um of its pin
# (Manhattan), so that the port's wire holds its slew at SS. On the routed
# layout of commit cb01509 the two wires over 0.32 ns (0.373 and 0.337 ns)
# ran 257 um from straight runs of 229 and 216 um; the router's detours on
# the runs over 170 um were 2% on the mean and 19% at most, so a straight
# run of 190 um stays near 226 um routed. A reach of 170 um with a 200 um
# bound (311 buffers moved, up to 76 um) crowded the strip's east end: the
# detailed route took 35 minutes instead of 10 and setup on the routed
# wires fell to -74 ps before repair.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/wigtown_lsu/post_global_place.tcl
export RETURN_INPUT_REACH = 190
export SCAN_CHAINS = clk:0-18 ring_clk:19
export SCAN_FIRST_STAGES = *u_sync_*.meta* *_reset.stage1*

# Port buffers
# pre_resize.tcl buffers the ports that meet a gate, and each buffer is held
# with its port net through repair, so that every port that switches meets a
# buffer. A registered input meets the delay cells that hold repair puts
# before its registers, which the clock tree stage then holds. The floorplan
# buffers the return outputs and inputs among the return register's cells,
# since the late change moves the output buffers and no cell can stand by
# the input pins over u_slice_ne.
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/common/pre_resize.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export PORT_BUFFER_SKIP = clk ring_clk ret_in*
export PORT_BUFFER_HOLD = 1
export DONT_BUFFER_PORTS = 1

## Clock tree

include $(LAYOUT_DIR)/common/clock.mk
# The top holds each port's first buffers or delay cells after the tree's repair
export POST_CTS_TCL = $(LAYOUT_DIR)/wigtown_lsu/post_cts.tcl
export LAYOUT_FUNC_SDC = $(LAYOUT_DIR)/../constraints/wigtown_lsu_func.sdc
export LAYOUT_SHIFT_SDC = $(LAYOUT_DIR)/../constraints/wigtown_lsu_shift.sdc

# Partition clock delay, in ps at the slow corner, and its buffer
# partition_clock.tcl delays each partition's clock pin by about this much
# after the tree is built. On the layout of commit a913fee the top's boundary
# registers were 15.5 to 58.9 ps later than the partition registers that
# they exchange data with (flat timing, slow corner, 30.6 ps on the mean),
# against the 50 ps that the port budgets assume: 25 ps brings that span to
# about -10 to +34 ps. One BUFx12f by the pin adds 23 to 31 ps on placement
# estimates, a BUFx4 42 ps.
export PARTITION_CLOCK_DELAY = 25
export PARTITION_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R

# Hold repair margin, in ps
# The hold uncertainty (8 ps) is the specification's margin. The routed
# repair settles the last ps on extracted parasitics, so the tree's and the
# global route's repair keep only a little: at 10 ps they placed 14,431 hold
# cells on the layouts of cee075b, where 2,217 met hold at FF with no margin.
export HOLD_SLACK_MARGIN = 2
# Most that hold repair may add, in percent of the cells
export HOLD_BUFFER_PERCENT = 25

## Routing

# Mend what markers detailed routing leaves before fill
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/../tools/route_finish.tcl
# What overflow is left against the adjusted capacity (a tenth of a track in
# a crowded gcell, with no gcell edge short of free tracks) goes on to
# detailed routing, whose violation count decides.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

## Routed repair

# Slack to aim for on extracted parasitics, in ps
# Sign-off's own extraction reads setup a few ps apart from the router's.
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 3

# Return inputs whose port wire is routed longer than this, in um, get
# their buffer moved nearer their pin and the wire routed again (see
# tools/routed_repair.tcl): wires of about 220 um sit at the slew limit at
# SS
export RETURN_INPUT_ROUTED = 205

## Final

# Upper grid layers' resistance for the final report
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/wigtown_lsu/layer_rc.tcl

# GDS
# The cells of every threshold voltage in use are merged, and the SRAMs have
# abstract views only.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export ADDITIONAL_GDS += $(SLICE_BUILD)/final.gds
export GDS_ALLOW_EMPTY = fake.*
