# Partition pins

source [file join $::env(LAYOUT_DIR) common pins.tcl]

# Order ports along an edge: lanes, staged data, tags, test. Within the lane
# ports each lane's coordinates come before its data, lane by lane.
proc slice_port_key { name } {
  lassign [port_bit $name] base index
  set groups {lane_coord lane_data lane_ stage_ tag_ desc_ cfg_ scan_ test_}
  set group 0
  foreach prefix $groups {
    if { [string match "${prefix}*" $base] } {
      break
    }
    incr group
  }
  set lane 0
  if { $base == "lane_coord" } {
    set lane [expr { $index / 48 }]
    set group 0
  } elseif { $base == "lane_data" } {
    set lane [expr { $index / 128 }]
    set group 0
  }
  return [format "%02d %02d %s %06d" $group $lane $base [expr { $index + 1 }]]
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
set core_bottom [expr { [$core yMin] / double($dbu) }]

# Sort the ports into the spine edge and the inner side
set inner {}
set spine {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name == "clk" || $name == "rst_n" } {
    continue
  }
  if { [port_matches $name $::env(PIN_INNER_PORTS)] } {
    lappend inner $name
  } elseif { [port_matches $name {lane_* stage_* tag_* scan_* test_mode}] } {
    lappend spine $name
  } else {
    utl::error FLW 711 "pins: no side is set for port $name"
  }
}
if { [llength $inner] > $::env(PIN_INNER_LIMIT) } {
  utl::error FLW 712 "pins: [llength $inner] ports for the inner side, over $::env(PIN_INNER_LIMIT)"
}

# Spread the spine edge over every second M5 and M3 track, off the straps
set slots [merge_slots \
  [edge_slots M5 x $core_left $core_right 2 [strap_keepouts $core_left $core_right]] \
  [edge_slots M3 x $core_left $core_right 2 {}]]

# Put the clock in the middle of the spine edge and the reset beside it
foreach name {clk rst_n} {
  set index [nearest_slot $slots $middle M5]
  place_edge_pin $name {*}[lindex $slots $index] bottom
  set slots [lreplace $slots $index $index]
}

place_spread [lsort -command compare_slice_ports $spine] $slots bottom

# Put the descriptor on M4 in the lower span of the inner side
set inner_slots [edge_slots M4 y [expr { $core_bottom + 0.5 }] \
  [expr { $::env(PIN_INNER_SPAN) - 0.5 }] 1 {}]
place_spread [lsort -command compare_slice_ports $inner] $inner_slots right

puts "Pins: [expr { [llength $spine] + 2 }] on the spine edge, [llength $inner] on the inner side"
