# Partition clock delay, timing repair on the built tree, then the ports'
# first cells held

source [file join $::env(LAYOUT_DIR) wigtown_lsu partition_clock.tcl]
source [file join $::env(LAYOUT_DIR) common post_cts.tcl]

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
