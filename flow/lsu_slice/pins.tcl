# Partition pins

source [file join $::env(LAYOUT_DIR) common pins.tcl]

# Order the spine edge from its die-edge end to its inner end: staged data,
# lanes, descriptor, tags, test. The inner end meets the column channel, at
# the die centre in every copy whatever its mirroring, so the ports that the
# spine serves from the centre (the coalescer's tags, the descriptor SRAM's
# fields) lie there. Staged data lies at the far end, under its crossbar.
proc slice_port_key { name } {
  lassign [port_bit $name] base index
  set rank -1
  foreach { prefix place } {stage_ 0 lane_ 1 desc_ 2 cfg_ 2 tag_ 3 scan_ 4 test_ 4} {
    if { [string match "${prefix}*" $base] } {
      set rank $place
      break
    }
  }

  # Keep each lane's bits together: coordinates, then data, lane by lane
  set lane 0
  switch $base {
    lane_coord { set lane [expr { 1 + $index / 48 }] }
    lane_data { set lane [expr { 1 + $index / 128 }] }
    tag_lane { set lane [expr { 1 + $index / 51 }] }
    stage_rd_data { set lane [expr { 1 + $index / 64 }] }
  }
  return [format "%d %02d %s %06d" $rank $lane $base [expr { $index + 1 }]]
}

proc compare_slice_ports { a b } {
  return [string compare [slice_port_key $a] [slice_port_key $b]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr { [$die dx] / 2.0 / $dbu }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]

# Put every port on the spine edge
set spine {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name == "clk" || $name == "rst_n" } {
    continue
  }
  if { ![port_matches $name {lane_* stage_* tag_* desc_* cfg_* scan_* test_mode}] } {
    utl::error FLW 711 "pins: no place is set for port $name"
  }
  lappend spine $name
}

# Spread them over every M5 track off the straps and every second M3 track
set slots [merge_slots \
  [edge_slots M5 x $core_left $core_right 1 [strap_keepouts $core_left $core_right]] \
  [edge_slots M3 x $core_left $core_right 2 {}]]

# Put the clock in the middle of the spine edge and the reset beside it
foreach name {clk rst_n} {
  set index [nearest_slot $slots $middle M5]
  place_edge_pin $name {*}[lindex $slots $index] bottom
  set slots [lreplace $slots $index $index]
}

place_spread [lsort -command compare_slice_ports $spine] $slots bottom

puts "Pins: [expr { [llength $spine] + 2 }] on the spine edge, [llength $slots] places, none on the inner side"
