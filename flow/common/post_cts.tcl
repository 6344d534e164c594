# Timing repair on the built tree

source [file join [file dirname [info script]] clock_attach.tcl]

# Read the constraints again with propagated clocks, so that the port budgets
# count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper

# Repair hold in scan shift, whose reset and chain paths functional mode
# does not time. Every cell that stands is held as it is, so that the repair
# only adds buffers: at the shift period it would otherwise size down cells
# on paths that are critical in functional mode.
read_sdc $::env(LAYOUT_SHIFT_SDC)
estimate_parasitics -placement
set standing [get_cells *]
set_dont_touch $standing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
unset_dont_touch $standing

# Return to the functional constraints for the stages that follow
read_sdc $::env(LAYOUT_FUNC_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
