# Grid feed points

# Write a feed point on each M9 strap at every bump pitch of the chip's grid,
# for sign-off's IR drop, rather than feeding whole straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(POWER_SOURCE_PITCH)
set lines {}
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
        continue
      }
      set x [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }]
      for { set y [expr { $pitch / 2.0 }] } { $y < [$wire yMax] / double($dbu) } { set y [expr { $y + $pitch }] } {
        if { $y > [$wire yMin] / double($dbu) } {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 771 "power sources: no M9 strap on $net_name"
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "Power sources: [llength $points] on $net_name"
}

file mkdir [file dirname $::env(POWER_SOURCES)]
set out [open $::env(POWER_SOURCES) w]
puts $out "# Feed points of the top's grid, on its M9 straps every $pitch um (written by the power grid step)"
puts $out "\[power\]"
foreach line $lines {
  puts $out $line
}
close $out
