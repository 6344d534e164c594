# Top macro placement

source [file join $::env(LAYOUT_DIR) common pins.tcl]
source [file join $::env(LAYOUT_DIR) wigtown_lsu geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
lassign [partition_size] width height
lassign [partition_places] x_west x_east y_south y_north

# Partitions go exactly where the outline puts them, on the tracks of their
# pins; an SRAM is moved by a few nm so that its pins land on tracks
proc place_fixed { inst x y orientation { exact 0 } } {
  if { $exact } {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
  set location [$inst getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro: %s at %.3f %.3f %s" [$inst getName] \
    [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }] $orientation]
}

proc find_macros { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# Partitions: north row above the spine, south row mirrored below it
set quadrants [list \
  u_slice_nw $x_west $y_north R0 u_slice_ne $x_east $y_north MY \
  u_slice_sw $x_west $y_south MX u_slice_se $x_east $y_south R180]
foreach { name x y orientation } $quadrants {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != "lsu_slice" } {
    utl::error FLW 751 "macros: no lsu_slice instance $name"
  }
  place_fixed $inst [um_of $x] [um_of $y] $orientation 1
}
if { [llength [find_macros lsu_slice *]] != 4 } {
  utl::error FLW 752 "macros: [llength [find_macros lsu_slice *]] lsu_slice instances, 4 expected"
}

# Return a master's width and height in um
proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc snap_um { value } {
  return [expr { round($value * 1000) / 1000.0 }]
}

set spine_middle [um_of [expr { ($y_south + $height + $y_north) / 2 }]]
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
set data [find_macros fakeram7_64x256 *u_desc_data*]
set tag [find_macros fakeram7_64x21 *u_desc_tag*]
if { [llength $data] != 1 || [llength $tag] != 1 } {
  utl::error FLW 753 "macros: [llength $data] u_desc_data and [llength $tag] u_desc_tag found, 1 each expected"
}
set files [find_macros fakeregfile_64x64 *u_merge_*]
if { [llength $files] != 5 } {
  utl::error FLW 754 "macros: [llength $files] merge buffer register files, 5 expected"
}

# Stand the descriptor data SRAM at the east end of the band, by the fill
# ports, with its pins facing west to the hit check and the partitions
lassign [macro_size $data] data_width data_height
set data_x [snap_um [expr { $core_right - $data_width }]]
place_fixed $data $data_x [snap_um [expr { $spine_middle - $data_height / 2 }]] R0

# Stagger the five register files between the centre and the descriptor
# SRAM, their pins west, alternately in the upper and lower half of the
# band, so that each pin edge faces 12 um of open rows and no column of the
# band is blocked twice. They keep off the centre, where the east column's
# lanes and the tags cross.
lassign [macro_size [lindex $files 0]] file_width file_height
set order [concat [find_macros fakeregfile_64x64 *u_merge_data*] [find_macros fakeregfile_64x64 *u_merge_mask*]]
set pitch [expr { ($file_width + 12.0) / 2.0 }]
set x [snap_um [expr { max(($die_left + $die_right) / 2.0 + 1.5, $data_x - 10.0 - $file_width - 4 * $pitch) }]]
set upper 1
foreach inst $order {
  if { $upper } {
    set y [snap_um [expr { $spine_middle + 3.0 }]]
  } else {
    set y [snap_um [expr { $spine_middle - 3.0 - $file_height }]]
  }
  place_fixed $inst $x $y R0
  set x [snap_um [expr { $x + $pitch }]]
  set upper [expr { !$upper }]
}

# Put the tag SRAM in the lower half, where the last file leaves room, with
# its pins facing the data SRAM's across 10 um of hit check
lassign [macro_size $tag] tag_width tag_height
set tag_x [snap_um [expr { $data_x - 10.0 - $tag_width }]]
place_fixed $tag $tag_x [snap_um [expr { $spine_middle - 4.0 - $tag_height }]] MY
