# Top pins

source [file join $::env(LAYOUT_DIR) common pins.tcl]
source [file join $::env(LAYOUT_DIR) wigtown_lsu geometry.tcl]

# Order operand pins by lane, each lane's coordinates before its data, the
# south column's lanes 8 to 15 at the bottom and lanes 0 to 7 above the spine
proc top_port_key { name } {
  lassign [port_bit $name] base index
  if { $base == "op_coord" || $base == "op_data" } {
    set lane [expr { $index / ($base == "op_coord" ? 48 : 128) }]
    set group [expr { $lane >= 8 ? 0 : 3 }]
    set rank [expr { $lane >= 8 ? 15 - $lane : 7 - $lane }]
    return [format "%d %02d %s %06d" $group $rank $base $index]
  }
  set group 2
  if { [string match "ret_out*" $base] || [string match "ret_in*" $base] } {
    set group 1
  } elseif { [string match "l1req_*" $base] } {
    set group 3
  }
  return [format "%d 00 %s %06d" $group $base [expr { $index + 1 }]]
}

proc compare_top_ports { a b } {
  return [string compare [top_port_key $a] [top_port_key $b]]
}

# Return the places on a side edge: M4 and M6 over the spine band, M6 over
# the partitions, every track, below the given height
proc side_slots { bottom top spine_bottom spine_top } {
  set slots [edge_slots M6 y $bottom $top 1 {}]
  foreach slot [edge_slots M4 y $spine_bottom $spine_top 1 {}] {
    if { [lindex $slot 0] < $top } {
      lappend slots $slot
    }
  }
  return [merge_slots $slots]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [partition_size] width height
lassign [partition_places] x_west x_east y_south y_north
set spine_bottom [um_of [expr { $y_south + $height }]]
set spine_top [um_of $y_north]
set spine_middle [expr { ($spine_bottom + $spine_top) / 2.0 }]
set third [expr { $die_bottom + 2.0 * ($die_top - $die_bottom) / 3.0 }]

# Sort the ports by edge
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name == "clk" || $name == "rst_n" } {
    continue
  } elseif { [port_matches $name {op_* ret_out*}] } {
    lappend west $name
  } elseif { [port_matches $name {l1req_* desc_* ret_in*}] } {
    lappend east $name
  } elseif { [port_matches $name {ring_* scan_* test_mode}] } {
    lappend north $name
  } else {
    utl::error FLW 741 "pins: no edge is set for port $name"
  }
}

# West: operand in and return out below the upper third, which stays free
# for the late change; clock and reset at the middle of the spine
set slots [side_slots [expr { $core_bottom + 0.5 }] [expr { $third - 0.5 }] $spine_bottom $spine_top]
foreach name {clk rst_n} {
  set index [nearest_slot $slots $spine_middle M4]
  place_edge_pin $name {*}[lindex $slots $index] left
  set slots [lreplace $slots $index $index]
}
place_spread [lsort -command compare_top_ports $west] $slots left

# East: L1 requests, descriptor miss and fill, return in, in the half of the
# places nearest the spine
set slots [side_slots [expr { $core_bottom + 0.5 }] [expr { $core_top - 0.5 }] $spine_bottom $spine_top]
set nearest [lsort -real -index 1 [lmap slot $slots { list $slot [expr { abs([lindex $slot 0] - $spine_middle) }] }]]
set count [expr { min([llength $slots], 2 * [llength $east]) }]
set slots [merge_slots [lmap item [lrange $nearest 0 [expr { $count - 1 }]] { lindex $item 0 }]]
place_spread [lsort -command compare_top_ports $east] $slots right

# North: ring and test on M7 over the column channel, every second track
set middle [expr { ($die_left + $die_right) / 2.0 }]
set span [expr { 0.128 * [llength $north] }]
set slots [edge_slots M7 x [expr { $middle - $span / 2 - 1 }] [expr { $middle + $span / 2 + 1 }] 2 {}]
place_spread [lsort -command compare_top_ports $north] $slots top

puts "Pins: west [expr { [llength $west] + 2 }], east [llength $east], north [llength $north]"
