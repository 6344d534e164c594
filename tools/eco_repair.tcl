# Timing repair of the late change on its routed database
# Sourced by eco/wigtown_lsu_eco.tcl after the changed nets are routed. The
# late change keeps the base's clock tree and registers, so every cell that
# drives a clock net, every register and every clock net are held while the
# rounds run, and their setup moves may size, buffer, clone gates and swap
# like pins but rebuild no logic, move no cell and leave the tree alone (the
# frozen logic of the sign-off configuration allows just these). Each round
# routes its own changes and is undone if it gains nothing.

set block [ord::get_db_block]
set eco_held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    continue
  }
  if { [clock_cell $inst] || [[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
    lappend eco_held $inst
  }
}
set eco_held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend eco_held_nets $net
  }
}
puts "ECO repair: [llength $eco_held] clock cells and registers, [llength $eco_held_nets] clock nets held"

remove_fillers
repair_routed_timing -rounds $::env(ECO_REPAIR_ROUNDS) -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_remap -skip_last_gasp -skip_cell_moves}
set eco_markers [finish_route]
puts "ECO repair: $eco_markers route markers left"

foreach inst $eco_held {
  $inst setDoNotTouch 0
}
foreach net $eco_held_nets {
  $net setDoNotTouch 0
}
