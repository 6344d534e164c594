# Timing repair on the built tree

source [file join [file dirname [info script]] clock_attach.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

# Read the constraints again with propagated clocks, so that the port budgets
# count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_FUNC_SDC)
estimate_parasitics -placement

# Free the kit's delay cells for hold repair
# The platform bars every xp cell, the HB delay cells among them, and plain
# buffers then take about three times as many cells for the same delay. Hold
# buffers go mainly on the inputs, which meet port registers with no delay
# outside, so the repair may add more than its default share of cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Note the cells held already, the port buffers among them
# Releasing the cells after the shift repair below clears every hold, and
# the port buffers must stay held through the later repairs.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
  }
}

# Repair hold in scan shift on the chains' scan inputs and the other checks
# that functional mode does not time. The cells stay held, since at the
# shift period the repair would otherwise size down cells on paths that are
# critical in functional mode.
set standing [get_cells *]
set_dont_touch $standing
read_sdc $::env(LAYOUT_SHIFT_SDC)
estimate_parasitics -placement

# Leave data inputs to functional mode, which times the same paths against
# the same clocks and also guards their setup
set data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
set_false_path -hold -to $data_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_path_exceptions -hold -to $data_pins
unset_dont_touch $standing
foreach inst $held {
  $inst setDoNotTouch 1
}

# Return to the functional constraints for the stages that follow
read_sdc $::env(LAYOUT_FUNC_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
