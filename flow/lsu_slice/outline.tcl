# Partition outline

source [file join $::env(LAYOUT_DIR) common outline.tcl]

lassign [netlist_area] cells macros buffers
set utilization [expr { $::env(OUTLINE_UTILIZATION) / 100.0 }]
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)

# Size the core for the target, taps included, which depend on the core
set core_area [expr { ($cells + $macros + $buffers) / $utilization }]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set die_width [expr { (5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0 }]
  set core_width [snap_up [expr { $die_width - 2 * $margin }] 0.054]
  set core_height [snap_up [expr { $aspect * $die_width - 2 * $margin }] 0.27]
  set rows [expr { $core_height / 0.27 }]
  set taps [tap_area $rows [expr { $rows * $core_width }] $rows]
  set core_area [expr { ($cells + $macros + $buffers + $taps) / $utilization }]
}

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, port buffers %.1f um2, taps %.1f um2" \
  $cells $macros $buffers $taps]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% planned" \
  $die_width $die_height $core_width $core_height \
  [expr { 100.0 * ($cells + $macros + $buffers + $taps) / ($core_width * $core_height) }]]
