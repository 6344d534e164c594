# Scratch global route of a placement

read_db $::env(LAYOUT_ODB)

# Route with the flow's own layers and adjustment, and keep the overflow
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(LAYOUT_CONGESTION) \
  -guide_file $::env(LAYOUT_CONGESTION).guide

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_right die_top
lappend xs $die_right
lappend ys $die_top

# Mark the gcells under a hardened block or a macro. Their lower layers
# count as used, so the use in the open rows is summed apart.
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$master getName] == "lsu_slice" } {
    lappend partitions $entry
  } else {
    lappend macros $entry
  }
}

proc inside { x y boxes } {
  foreach box $boxes {
    lassign $box left bottom right top
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      return 1
    }
  }
  return 0
}

set kinds {}
for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
  set x [expr { ([lindex $xs $i] + [lindex $xs [expr { $i + 1 }]]) / 2 }]
  for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
    set y [expr { ([lindex $ys $j] + [lindex $ys [expr { $j + 1 }]]) / 2 }]
    if { [inside $x $y $partitions] } {
      dict set kinds $i,$j partition
    } elseif { [inside $x $y $macros] } {
      dict set kinds $i,$j macro
    } else {
      dict set kinds $i,$j open
    }
  }
}

# Sum capacity, use and overflow of each layer by kind of gcell
set low [string range $::env(MIN_ROUTING_LAYER) 1 end]
set high [string range $::env(MAX_ROUTING_LAYER) 1 end]
set rows {}
set spots [dict create]
for { set number $low } { $number <= $high } { incr number } {
  set layer [$tech findLayer M$number]
  set sums [dict create open,c 0.0 open,u 0.0 partition,c 0.0 partition,u 0.0]
  set hot 0
  set overflow 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set c [$grid getCapacity $layer $i $j]
      set u [$grid getUsage $layer $i $j]
      set kind [dict get $kinds $i,$j]
      if { $kind != "macro" } {
        dict set sums $kind,c [expr { [dict get $sums $kind,c] + $c }]
        dict set sums $kind,u [expr { [dict get $sums $kind,u] + $u }]
      }
      if { $u > $c } {
        incr hot
        set overflow [expr { $overflow + $u - $c }]
        dict set spots $i,$j [expr { [dict exists $spots $i,$j] ? [dict get $spots $i,$j] + $u - $c : $u - $c }]
      }
    }
  }
  set open_use [expr { [dict get $sums open,c] > 0 ? 100.0 * [dict get $sums open,u] / [dict get $sums open,c] : 0.0 }]
  set over_use [expr { [dict get $sums partition,c] > 0 ? 100.0 * [dict get $sums partition,u] / [dict get $sums partition,c] : 0.0 }]
  lappend rows [format "%-6s %8.1f%% %12.1f%% %12d %10.0f" M$number $open_use $over_use $hot $overflow]
}

# Write the table and the worst places
set report [open $::env(LAYOUT_REPORT) w]
puts $report "Scratch global route: $::env(LAYOUT_ODB)"
puts $report [format "gcell grid %d x %d, gcells %.2f um" [expr { [llength $xs] - 1 }] [expr { [llength $ys] - 1 }] \
  [expr { ([lindex $xs 1] - [lindex $xs 0]) / double($dbu) }]]
puts $report [format "%-6s %9s %13s %12s %10s" layer "use, rows" "use, blocks" "gcells over" overflow]
foreach row $rows {
  puts $report $row
}
set total_hot [dict size $spots]
puts $report [format "gcells over on any layer: %d of %d (%.1f%%)" $total_hot \
  [expr { ([llength $xs] - 1) * ([llength $ys] - 1) }] \
  [expr { 100.0 * $total_hot / (([llength $xs] - 1) * ([llength $ys] - 1)) }]]
puts $report "Worst places (overflow summed over layers, at the gcell centre in um):"
set ranked [lsort -real -decreasing -stride 2 -index 1 $spots]
foreach { key value } [lrange $ranked 0 39] {
  lassign [split $key ,] i j
  set x [expr { ([lindex $xs $i] + [lindex $xs [expr { $i + 1 }]]) / 2.0 / $dbu }]
  set y [expr { ([lindex $ys $j] + [lindex $ys [expr { $j + 1 }]]) / 2.0 / $dbu }]
  puts $report [format "  %7.1f %7.1f  %4.0f tracks over" $x $y $value]
}

# Tally the wires across vertical cuts: horizontal use in one column of
# gcells, in the rows and over the hardened blocks apart
if { [llength $partitions] > 0 } {
  puts $report "Vertical cuts, horizontal layers (use of capacity):"
  puts $report [format "  %7s  %-22s %-22s %-22s %-22s" x "M2 rows" "M4 rows" "M6 rows" "M6 over blocks"]
  set die_width [expr { $die_right / double($dbu) }]
  for { set cut 10.0 } { $cut < $die_width } { set cut [expr { $cut + 10.0 }] } {
    set i [expr { int($cut * $dbu / [lindex $xs 1]) }]
    set line [format "  %7.1f" $cut]
    foreach { name kind } {M2 open M4 open M6 open M6 partition} {
      set layer [$tech findLayer $name]
      set c 0.0
      set u 0.0
      for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
        set here [dict get $kinds $i,$j]
        if { $here == $kind || ($kind == "open" && $here == "macro") } {
          set c [expr { $c + [$grid getCapacity $layer $i $j] }]
          set u [expr { $u + [$grid getUsage $layer $i $j] }]
        }
      }
      append line [format "  %5.0f of %5.0f %5.1f%%" $u $c [expr { $c > 0 ? 100.0 * $u / $c : 0.0 }]]
    }
    puts $report $line
  }

  # Count the vertical wires over each spine edge, a gcell row inside the band
  puts $report "Spine edges, vertical layers (use of capacity):"
  set band_bottom 0
  set band_top $die_top
  foreach box $partitions {
    lassign $box left bottom right top
    if { $top < $die_top / 2 } {
      set band_bottom [expr { max($band_bottom, $top) }]
    } else {
      set band_top [expr { min($band_top, $bottom) }]
    }
  }
  foreach { edge y } [list north [expr { $band_top - [lindex $ys 1] }] south [expr { $band_bottom + [lindex $ys 1] }]] {
    set j [expr { int($y / [lindex $ys 1]) }]
    set line [format "  %-6s" $edge]
    foreach name {M3 M5 M7} {
      set layer [$tech findLayer $name]
      set c 0.0
      set u 0.0
      for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
        set c [expr { $c + [$grid getCapacity $layer $i $j] }]
        set u [expr { $u + [$grid getUsage $layer $i $j] }]
      }
      append line [format "  %s %5.0f of %5.0f %5.1f%%" $name $u $c [expr { $c > 0 ? 100.0 * $u / $c : 0.0 }]]
    }
    puts $report $line
  }
}
close $report

# Write the overflow of every tile of 4 by 4 gcells, for the picture
set tiles [dict create]
dict for { key value } $spots {
  lassign [split $key ,] i j
  set tile [expr { $i / 4 }],[expr { $j / 4 }]
  dict set tiles $tile [expr { [dict exists $tiles $tile] ? [dict get $tiles $tile] + $value : $value }]
}
set out [open $::env(LAYOUT_CONGESTION).tiles w]
puts $out "# x0 y0 x1 y1 in um, overflow in tracks summed over layers and gcells"
dict for { key value } $tiles {
  lassign [split $key ,] ti tj
  set i0 [expr { 4 * $ti }]
  set j0 [expr { 4 * $tj }]
  set i1 [expr { min($i0 + 4, [llength $xs] - 1) }]
  set j1 [expr { min($j0 + 4, [llength $ys] - 1) }]
  puts $out [format "%.3f %.3f %.3f %.3f %.0f" [expr { [lindex $xs $i0] / double($dbu) }] \
    [expr { [lindex $ys $j0] / double($dbu) }] [expr { [lindex $xs $i1] / double($dbu) }] \
    [expr { [lindex $ys $j1] / double($dbu) }] $value]
}
close $out
puts "Scratch route report: $::env(LAYOUT_REPORT)"
