# Top pins

source [file join $::env(LAYOUT_DIR) common pins.tcl]
source [file join $::env(LAYOUT_DIR) wigtown_lsu geometry.tcl]

# Order the west and east ports from the bottom up: the south column's
# operand lanes 15 to 8, the other operand ports, lanes 7 to 0 above the
# spine's middle, then the return output beside the return register on the
# north spine edge. East: store data, descriptor, requests.
proc top_port_key { name } {
  lassign [port_bit $name] base index
  if { $base == "op_coord" || $base == "op_data" } {
    set lane [expr { $index / ($base == "op_coord" ? 48 : 128) }]
    set group [expr { $lane >= 8 ? 0 : 2 }]
    set rank [expr { $lane >= 8 ? 15 - $lane : 7 - $lane }]
    return [format "%d %02d %s %06d" $group $rank $base $index]
  }
  set group 1
  if { [string match "ret_*" $base] } {
    set group 3
  } elseif { [string match "l1req_sd_*" $base] } {
    set group 0
  } elseif { [string match "desc_*" $base] } {
    set group 1
  } elseif { [string match "l1req_*" $base] } {
    set group 2
  }
  return [format "%d 00 %s %06d" $group $base [expr { $index + 1 }]]
}

proc compare_top_ports { a b } {
  return [string compare [top_port_key $a] [top_port_key $b]]
}

# Return the places on a side edge: M4 and M6 over the spine band, every
# track, and M6 over the partitions within the given span above and below it
proc side_slots { bottom top spine_bottom spine_top } {
  return [merge_slots [edge_slots M6 y $bottom $top 1 {}] \
    [edge_slots M4 y [expr { $spine_bottom + 0.5 }] [expr { $spine_top - 0.5 }] 1 {}]]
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
set returns {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name == "clk" || $name == "rst_n" } {
    continue
  } elseif { [port_matches $name {op_* ret_out*}] } {
    lappend west $name
  } elseif { [port_matches $name {ret_in*}] } {
    lappend returns $name
  } elseif { [port_matches $name {l1req_* desc_*}] } {
    lappend east $name
  } elseif { [port_matches $name {ring_* scan_* test_mode}] } {
    lappend north $name
  } else {
    utl::error FLW 741 "pins: no edge is set for port $name"
  }
}

# West: operand in and return out over the band and just above and below
# it, so that few of their wires cross a spine edge, and none in the upper
# third, which stays free for the late change; clock and reset at the
# middle of the spine
set slots [side_slots [expr { $spine_bottom - 25.0 }] [expr { $third - 0.5 }] $spine_bottom $spine_top]
foreach name {clk rst_n} {
  set index [nearest_slot $slots $spine_middle M4]
  place_edge_pin $name {*}[lindex $slots $index] left
  set slots [lreplace $slots $index $index]
}
place_spread [lsort -command compare_top_ports $west] $slots left

# East: the return input on every second M6 track over u_slice_ne from the
# height of the west edge's upper third up, so that each wire runs west
# above the return outputs' wires (which leave the return register's strip
# on M6 below that height) and comes down onto the strip on M7, short
# enough for its slew (the floorplan page derives it). The strip starts east
# of the corridor, so these wires never enter it.
set slots [edge_slots M6 y [expr { $third + 1.0 }] [expr { $core_top - 0.5 }] 2 {}]
set slots [lrange $slots 0 [expr { [llength $returns] - 1 }]]
set return_places [llength $slots]
place_spread [lsort -command compare_top_ports $returns] $slots right

# East: L1 and descriptor ports over the band, on M6 and on M4 clear of the
# descriptor data SRAM, which stands against the east edge
set sram_height [expr { [[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu) }]
set shadow [list [list [expr { $spine_middle - $sram_height / 2 - 1.0 }] [expr { $spine_middle + $sram_height / 2 + 1.0 }]]]
set slots [merge_slots [edge_slots M6 y [expr { $spine_bottom + 0.5 }] [expr { $spine_top - 0.5 }] 1 {}] \
  [edge_slots M4 y [expr { $spine_bottom + 0.5 }] [expr { $spine_top - 0.5 }] 1 $shadow]]
set east_places [llength $slots]
place_spread [lsort -command compare_top_ports $east] $slots right

# North: ring and test on M7 over the column channel, every second track
set middle [expr { ($die_left + $die_right) / 2.0 }]
set span [expr { 0.128 * [llength $north] }]
set slots [edge_slots M7 x [expr { $middle - $span / 2 - 1 }] [expr { $middle + $span / 2 + 1 }] 2 {}]
place_spread [lsort -command compare_top_ports $north] $slots top

puts "Pins: west [expr { [llength $west] + 2 }], east [llength $east] on $east_places places and\
  [llength $returns] ret_in on $return_places places over u_slice_ne, north [llength $north]"
