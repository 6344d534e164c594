# Clock tree settings of both levels

# Port budgets count from the registers' mean arrival, so timing repair waits
# for post_cts.tcl, which reads the constraints again on the built tree.
export PRE_CTS_TCL = $(LAYOUT_DIR)/common/clock_prepare.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/common/post_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
