# Top outline

source [file join $::env(LAYOUT_DIR) common outline.tcl]
source [file join $::env(LAYOUT_DIR) wigtown_lsu geometry.tcl]

lassign [netlist_area lsu_slice] cells macros buffers
lassign [partition_size] width height
set margin [nm $::env(OUTLINE_MARGIN)]
set utilization [expr { $::env(OUTLINE_UTILIZATION) / 100.0 }]

# Place the columns: partitions at the core's corners, the channel between
lassign [partition_origin $width $height $margin] x_west y_south
set channel [channel_width $x_west $width [nm $::env(OUTLINE_CHANNEL)]]
set x_east [expr { $x_west + $width + $channel }]
set core_width [snap_nm [expr { $x_east + $width - $margin }] 54]

# Count the extra row pieces that the spine's SRAMs cut, with their halos
set macro_rows 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] != "lsu_slice" } {
    set macro_rows [expr { $macro_rows + ([$master getHeight] / double($dbu) + 4.0) / 0.27 }]
  }
}

# Size the spine band for the target, taps included, and keep it tall
# enough for the 64x256, which cannot be turned
set partition_area [expr { 4.0 * [um_of $width] * [um_of $height] }]
set spine_least [nm $::env(OUTLINE_SPINE_LEAST)]
set taps 0.0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set own [expr { ($cells + $macros + $buffers + $taps) / $utilization }]
  set core_height [nm [expr { ($own + $partition_area) / [um_of $core_width] }]]
  set least [expr { 2 * ($y_south - $margin) + 2 * $height + $spine_least }]
  set core_height [snap_nm [expr { max($core_height, $least) }] 270]
  set derived_height $core_height
  if { [info exists ::env(OUTLINE_CORE_HEIGHT)] && $::env(OUTLINE_CORE_HEIGHT) != "" } {
    set core_height [snap_nm [expr { max([nm $::env(OUTLINE_CORE_HEIGHT)], $least) }] 270]
  }
  set spine [expr { (($margin + $core_height - $height) / 48) * 48 - $y_south - $height }]
  set spine_rows [expr { [um_of [expr { $spine + 2 * ($y_south - $margin) }]] / 0.27 }]
  set channel_rows [expr { 2 * [um_of $height] / 0.27 }]
  set row_length [expr { $spine_rows * [um_of $core_width] + $channel_rows * [um_of $channel] }]
  set taps [tap_area [expr { $spine_rows + $channel_rows }] $row_length \
    [expr { $spine_rows + $channel_rows + $macro_rows }]]
}
if { $derived_height != $core_height } {
  puts [format "Outline: core height %.3f um kept, %.3f um for %.0f%%" \
    [um_of $core_height] [um_of $derived_height] $::env(OUTLINE_UTILIZATION)]
}
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [um_of $die_width] [um_of $die_height]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [um_of $margin] [um_of $margin] \
  [um_of [expr { $margin + $core_width }]] [um_of [expr { $margin + $core_height }]]]

set own_area [expr { [um_of $core_width] * [um_of $core_height] - $partition_area }]
puts [format "Outline: cells %.1f um2, macros %.1f um2, port buffers %.1f um2, taps %.1f um2" \
  $cells $macros $buffers $taps]
puts [format "Outline: partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  [um_of $width] [um_of $height] [um_of $channel] [um_of $spine]]
puts [format "Outline: die %.3f x %.3f um, own area %.1f um2, %.1f%% planned" \
  [um_of $die_width] [um_of $die_height] $own_area \
  [expr { 100.0 * ($cells + $macros + $buffers + $taps) / $own_area }]]
