# Partition clock delay, timing repair on the built tree, then the ports'
# first cells held

source [file join $::env(LAYOUT_DIR) wigtown_lsu partition_clock.tcl]
source [file join $::env(LAYOUT_DIR) common post_cts.tcl]

# Bring the return inputs' buffers back within reach
# Legalization after hold repair fills the return register's strip with delay
# cells and can push a buffer west: on the layout of commit ec31421 it moved
# ret_in[537]'s buffer 11.7 um, to 201.6 um from its pin. Move such buffers
# east again, 1 um inside the reach so that legalization keeps them within
# it, and legalize, a few rounds while any stays beyond reach.
source [file join $::env(LAYOUT_DIR) wigtown_lsu return_inputs.tcl]
for { set round 1 } { $round <= 3 } { incr round } {
  lassign [reach_return_inputs 1 1.0] moved farthest longest
  puts [format "Return inputs after the tree, round %d: %d buffers moved east, up to %.1f um" \
    $round $moved $farthest]
  if { $moved == 0 } {
    break
  }
  detailed_placement
}
check_placement -verbose
lassign [reach_return_inputs 0] moved farthest longest
if { $moved > 0 } {
  utl::warn FLW 794 [format "return inputs: %d buffers still beyond reach after legalization" $moved]
}

# Hold each port whose net meets only buffers or delay cells, with them
# Hold repair has just put delay cells between most registered inputs and
# their registers. Later repairs would otherwise merge them into pairs of
# inverters or take them out, and the port would meet logic.
set block [ord::get_db_block]
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if { [llength [lsearch -all -inline -not -regexp [lmap inst $cells { [$inst getMaster] getName }] {^(BUF|HB)}]] > 0 } {
    continue
  }
  $net setDoNotTouch 1
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  incr held_ports
}
puts "Port cells: $held_ports ports held with the buffers or delay cells that they meet"
