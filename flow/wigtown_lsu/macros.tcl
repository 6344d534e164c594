# Top macro placement

source [file join $::env(LAYOUT_DIR) common pins.tcl]
source [file join $::env(LAYOUT_DIR) wigtown_lsu geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
lassign [partition_size] width height
lassign [partition_places] x_west x_east y_south y_north

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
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
  place_fixed $inst [um_of $x] [um_of $y] $orientation
}
if { [llength [find_macros lsu_slice *]] != 4 } {
  utl::error FLW 752 "macros: [llength [find_macros lsu_slice *]] lsu_slice instances, 4 expected"
}

# Descriptor SRAMs at the centre of the spine, below the column channel:
# the data SRAM centred, the tag SRAM west of it, both pins facing the
# hit check between them
set spine_middle [um_of [expr { ($y_south + $height + $y_north) / 2 }]]
set centre [expr { ($die_left + $die_right) / 2.0 }]
set data [find_macros fakeram7_64x256 *u_desc_data*]
set tag [find_macros fakeram7_64x21 *u_desc_tag*]
if { [llength $data] != 1 || [llength $tag] != 1 } {
  utl::error FLW 753 "macros: [llength $data] u_desc_data and [llength $tag] u_desc_tag found, 1 each expected"
}
set master [$data getMaster]
set data_width [expr { [$master getWidth] / double($dbu) }]
set data_height [expr { [$master getHeight] / double($dbu) }]
set data_x [expr { round(($centre - $data_width / 2) * 1000) / 1000.0 }]
place_fixed $data $data_x [expr { round(($spine_middle - $data_height / 2) * 1000) / 1000.0 }] R0
set master [$tag getMaster]
set tag_width [expr { [$master getWidth] / double($dbu) }]
set tag_height [expr { [$master getHeight] / double($dbu) }]
place_fixed $tag [expr { $data_x - 8.0 - $tag_width }] \
  [expr { round(($spine_middle - $tag_height / 2) * 1000) / 1000.0 }] MY

# Register files east of the descriptor data, in a row, each with its pins
# facing a gap of logic on its west side
set files [find_macros fakeregfile_64x64 *u_merge_*]
if { [llength $files] != 5 } {
  utl::error FLW 754 "macros: [llength $files] merge buffer register files, 5 expected"
}
set x [expr { $data_x + $data_width + 6.0 }]
foreach inst $files {
  set master [$inst getMaster]
  set file_width [expr { [$master getWidth] / double($dbu) }]
  set file_height [expr { [$master getHeight] / double($dbu) }]
  place_fixed $inst $x [expr { round(($spine_middle - $file_height / 2) * 1000) / 1000.0 }] R0
  set x [expr { $x + $file_width + 5.0 }]
}
