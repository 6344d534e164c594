# Power feed point check

# Every feed point that the sign-off configuration states must lie on an M9
# strap of its own net, and every M9 strap must be fed at the chip grid's
# pitch, as the power grid step wrote them.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(POWER_SOURCE_PITCH)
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

  # Each point on a strap of its net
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
        dict incr fed $strap
        break
      }
    }
    if { !$on } {
      fail "$net_name point $layer $x $y is on no M9 strap of the net"
    }
  }

  # Each strap fed once every pitch along its length
  set short 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set wanted [expr { int(floor((($y1 - $y0) / double($dbu)) / $pitch)) }]
    set count [expr { [dict exists $fed $strap] ? [dict get $fed $strap] : 0 }]
    if { $count < max(1, $wanted) } {
      incr short
    }
  }
  if { $short > 0 } {
    fail "$short of [llength $straps] M9 straps of $net_name are fed less often than every $pitch um"
  }
  puts [format "check_power_sources: %s, %d points on %d M9 straps" $net_name [llength [dict get $stated $net_name]] [llength $straps]]
}

if { $failures > 0 } {
  puts "check_power_sources: FAIL, $failures problems"
  exit 1
}
puts "check_power_sources: PASS"
