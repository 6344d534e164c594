# SRAM clock pins onto the register tree

set block [ord::get_db_block]

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Return the leaf nets of the tree below a net: nets that clock registers
proc tree_leaves { net } {
  set leaves {}
  set frontier [list $net]
  set seen {}
  while { [llength $frontier] > 0 } {
    set next {}
    foreach current $frontier {
      if { [dict exists $seen [$current getName]] } {
        continue
      }
      dict set seen [$current getName] 1
      set clocks_registers 0
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          set clocks_registers 1
        } elseif { [string match "*BUF*" [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
      if { $clocks_registers } {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Connect each SRAM clock pin to the nearest leaf of the tree that its net became
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if { $inst == "NULL" || $root == "NULL" } {
    utl::error FLW 721 "clock attach: $inst_name or net $net_name is gone"
  }
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best "NULL"
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set location [driver_location $leaf]
    if { $location == "" } {
      continue
    }
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 722 "clock attach: no register leaf below $net_name for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "Clock attach: %s/%s on %s, driver %.1f um away" $inst_name $pin [$best getName] \
    [expr { double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron] }]]
}
