# Power feed point check

# Every feed point that the sign-off configuration states must lie on an M9
# strap of its own net under a bump pad of that net, and every such strap
# under every pad must be fed, as the power grid step wrote them.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(POWER_BUMP_PITCH)
set half_pad [expr { $::env(POWER_BUMP_SIZE) / 2.0 }]
lassign $::env(POWER_BUMP_ORIGIN) origin_x origin_y
set failures 0

proc fail { message } {
  puts "check_power_sources: $message"
  incr ::failures
}

# Read the stated points
set source [open $::env(LAYOUT_SOURCES)]
set stated {}
foreach line [split [read $source] "\n"] {
  if { [regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\]\s*$} $line] } {
    continue
  }
  if { ![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body] } {
    fail "line not understood: $line"
    continue
  }
  set points {}
  foreach { all layer x y } [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $body] {
    lappend points [list $layer $x $y]
  }
  if { [llength $points] == 0 } {
    fail "no point on $net"
  }
  dict set stated $net $points
}
close $source

foreach net_name {VDD VSS} {
  if { ![dict exists $stated $net_name] } {
    fail "no feed points stated for $net_name"
    continue
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no net $net_name in the layout"
    continue
  }

  # Collect the net's M9 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if { [llength $straps] == 0 } {
    fail "$net_name has no M9 strap"
    continue
  }

  # Each point on a strap of its net and under a pad of its net
  set shift [expr { $net_name == "VDD" ? 0.0 : $pitch / 2.0 }]
  set fed {}
  foreach point [dict get $stated $net_name] {
    lassign $point layer x y
    set x_dbu [expr { round($x * $dbu) }]
    set y_dbu [expr { round($y * $dbu) }]
    set on 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if { $layer == "M9" && $x_dbu >= $x0 && $x_dbu <= $x1 && $y_dbu >= $y0 && $y_dbu <= $y1 } {
        set on 1
        set column [expr { round(($x - $origin_x - $shift) / $pitch) }]
        set row [expr { round(($y - $origin_y - $shift) / $pitch) }]
        dict set fed "$column $row $strap" 1
        break
      }
    }
    if { !$on } {
      fail "$net_name point $layer $x $y is on no M9 strap of the net"
      continue
    }
    set bump_x [expr { $origin_x + $shift + $column * $pitch }]
    set bump_y [expr { $origin_y + $shift + $row * $pitch }]
    if { abs($x - $bump_x) > $half_pad || abs($y - $bump_y) > $half_pad } {
      fail "$net_name point $layer $x $y is under no bump pad of the net"
    }
  }

  # Each strap under each pad fed
  set die [$block getDieArea]
  set unfed 0
  set pads 0
  for { set column 0 } { $origin_x + $shift + $column * $pitch < [$die xMax] / double($dbu) } { incr column } {
    for { set row 0 } { $origin_y + $shift + $row * $pitch < [$die yMax] / double($dbu) } { incr row } {
      set bump_x [expr { $origin_x + $shift + $column * $pitch }]
      set bump_y [expr { $origin_y + $shift + $row * $pitch }]
      incr pads
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr { ($x0 + $x1) / 2.0 / $dbu }]
        if { abs($x - $bump_x) <= $half_pad && $y0 / double($dbu) < $bump_y && $y1 / double($dbu) > $bump_y
             && ![dict exists $fed "$column $row $strap"] } {
          incr unfed
        }
      }
    }
  }
  if { $unfed > 0 } {
    fail "$unfed M9 straps of $net_name under its $pads bump pads have no feed point"
  }
  puts [format "check_power_sources: %s, %d points on %d M9 straps under %d bump pads" $net_name \
    [llength [dict get $stated $net_name]] [llength $straps] $pads]
}

if { $failures > 0 } {
  puts "check_power_sources: FAIL, $failures problems"
  exit 1
}
puts "check_power_sources: PASS"
