# SRAM clock pins onto the register tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Return the leaf nets of the tree below a net that carry its own polarity
# and are driven by a buffer: nets that clock registers
proc tree_leaves { net } {
  set leaves {}
  set frontier [list [list $net 0]]
  set seen {}
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      lassign $item current inverted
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
        set master_name [[$inst getMaster] getName]
        if { [is_register $inst] } {
          set clocks_registers 1
        } elseif { [regexp {^(BUF|INV|CKINV)} $master_name] } {
          set flip [regexp {INV} $master_name]
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [list [$output getNet] [expr { $inverted ^ $flip }]]
            }
          }
        }
      }
      set driver [driver_of $current]
      if { $clocks_registers && !$inverted && $driver != "NULL" \
        && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

# Gather the held clock pins of each SRAM
set pins_of {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend pins_of $inst_name [list $pin $net_name]
}

# Give each SRAM a buffer of its own beside its clock pins, fed from the net
# above the nearest register leaf, so that it is clocked with the registers
# at that leaf and loads no leaf of theirs
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if { $buffer_master == "NULL" } {
  utl::error FLW 723 "clock attach: no cell $::env(SRAM_CLOCK_BUFFER)"
}
set count 0
dict for { inst_name pins } $pins_of {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  if { $inst == "NULL" || $root == "NULL" } {
    utl::error FLW 721 "clock attach: $inst_name or net [lindex $pins 0 1] is gone"
  }
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Find the leaf whose driver stands nearest the pins
  set best "NULL"
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    if { $driver == "NULL" } {
      continue
    }
    set location [[$driver getInst] getLocation]
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 722 "clock attach: no register leaf below [$root getName] for $inst_name"
  }

  # Take the leaf buffer's input net, one level up
  set feed "NULL"
  foreach iterm [[$best getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set feed [$iterm getNet]
    }
  }

  # Place the SRAM's own buffer at its pins, for legalization to settle
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach mterm [$buffer_master getMTerms] {
    set iterm [$buffer findITerm [$mterm getName]]
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      $iterm connect $feed
    } else {
      $iterm connect $net
    }
  }
  foreach item $pins {
    [$inst findITerm [lindex $item 0]] connect $net
  }
  incr count
  puts [format "Clock attach: %s (%s) on its own buffer, fed from %s, leaf %.1f um away" $inst_name \
    [join [lmap item $pins { lindex $item 0 }] ", "] [$feed getName] [expr { double($best_distance) / $dbu }]]
}

# Join the new buffers to the supply nets
global_connect
