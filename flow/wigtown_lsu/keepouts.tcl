# Corridor and placement regions

source [file join $::env(LAYOUT_DIR) common pins.tcl]
source [file join $::env(LAYOUT_DIR) common scan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_of [[$block findInst u_slice_nw] getBBox]] nw_left nw_bottom nw_right nw_top
lassign [box_of [[$block findInst u_slice_sw] getBBox]] sw_left sw_bottom sw_right sw_top
set third [expr { $die_bottom + 2.0 * ($die_top - $die_bottom) / 3.0 }]

proc dbu_of { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Hold the late change's corridor over u_slice_nw: an M6 band from the upper
# third of the west edge, and an M7 band down to the spine, each wide enough
# for the return wires at the planned share of tracks
set wires $::env(CORRIDOR_WIRES)
set share $::env(CORRIDOR_TRACK_SHARE)
set band [expr { $wires * [[$tech findLayer M6] getPitch] / double($dbu) / $share }]
set m7_band [expr { $wires * [[$tech findLayer M7] getPitch] / double($dbu) / $share }]
set m6_bottom [expr { $third + 2.0 }]
set m6_top [expr { min($m6_bottom + $band, $nw_top) }]
set m7_left [expr { $nw_left + 2.0 }]
set m7_right [expr { $m7_left + $m7_band }]
odb::dbObstruction_create $block [$tech findLayer M6] \
  [dbu_of $die_left] [dbu_of $m6_bottom] [dbu_of $m7_right] [dbu_of $m6_top]
odb::dbObstruction_create $block [$tech findLayer M7] \
  [dbu_of $m7_left] [dbu_of $nw_bottom] [dbu_of $m7_right] [dbu_of $m6_top]
puts [format "Corridor: M6 %.1f..%.1f x %.1f..%.1f, M7 %.1f..%.1f x %.1f..%.1f" \
  $die_left $m7_right $m6_bottom $m6_top $m7_left $m7_right $nw_bottom $m6_top]

# Return the cells whose names match a pattern, and their area in um2
proc unit_cells { pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock] } {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 761 "regions: no cell matches $pattern"
  }
  return [list $members $area]
}

# Return the combinational cells that feed only a unit's own registers,
# found back from their data inputs, and their area in um2. Synthesis
# flattens the units, so only the registers keep the unit's name.
proc unit_logic { members } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set logic {}
  set area 0.0

  # Repeat until nothing joins, since a cell joins only once all its loads have
  set grown 1
  while { $grown } {
    set grown 0
    foreach inst [concat $members $logic] {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { ![$iterm isInputSignal] || [lsearch -exact {CLK SE SI} $pin] >= 0 } {
          continue
        }
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
          continue
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
          if { [$candidate isOutputSignal] } {
            set driver [$candidate getInst]
          }
        }
        if { $driver == "NULL" || [dict exists $inside [$driver getName]] } {
          continue
        }
        set master [$driver getMaster]
        if { [$master isBlock] || [is_flop [$master getName]] || [string match "ICG*" [$master getName]] \
          || [string match "TIE*" [$master getName]] } {
          continue
        }
        set owned 1
        foreach output [$driver getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
            continue
          }
          if { [llength [[$output getNet] getBTerms]] > 0 } {
            set owned 0
          }
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]] } {
              set owned 0
            }
          }
        }
        if { $owned } {
          dict set inside [$driver getName] 1
          lappend logic $driver
          set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
          set grown 1
        }
      }
    }
  }
  return [list $logic $area]
}

# Fence a unit's registers, and with logic 1 the logic that feeds only them
proc fence_unit { name pattern centre_x bands { with_logic 0 } } {
  lassign [unit_cells $pattern] members area
  if { $with_logic } {
    lassign [unit_logic $members] logic logic_area
    set members [concat $members $logic]
    set area [expr { $area + $logic_area }]
  }
  return [fence_cells $name $members $area $centre_x $bands]
}

# Fence cells into a column of the spine centred on x, inside the core: the
# column spans the given height bands {bottom top}, and is as wide as the
# cells need at the region density. Return its left and right edges.
proc fence_cells { name members area centre_x bands } {
  set block [ord::get_db_block]
  set band_height 0.0
  foreach band $bands {
    set band_height [expr { $band_height + [lindex $band 1] - [lindex $band 0] }]
  }
  set width [expr { ceil($area / $::env(REGION_DENSITY) / $band_height / 0.054) * 0.054 }]
  set left [expr { round(($centre_x - $width / 2.0) / 0.054) * 0.054 }]
  lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
  set left [expr { max($core_left, min($left, $core_right - $width)) }]
  set right [expr { $left + $width }]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach band $bands {
    odb::dbBox_create $region [dbu_of $left] [dbu_of [lindex $band 0]] [dbu_of $right] [dbu_of [lindex $band 1]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region: %s, %d cells, %.1f um2, x %.1f..%.1f, %d bands" $name [llength $members] \
    $area $left $right [llength $bands]]
  return [list $left $right]
}

# Return the mean x of a port's pins on the given partitions
proc pin_centre { instances pattern } {
  set sum 0.0
  set count 0
  foreach name $instances {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if { [string match $pattern [[$iterm getMTerm] getName]] } {
        lassign [box_of [$iterm getBBox]] left bottom right top
        set sum [expr { $sum + ($left + $right) / 2.0 }]
        incr count
      }
    }
  }
  return [expr { $sum / $count }]
}

# Return the spine's height bands at a column, less the rows that a macro
# (with a 2 um halo) fills there
proc spine_bands { left right bottom top } {
  set bands [list [list $bottom $top]]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] == "lsu_slice" } {
      continue
    }
    lassign [box_of [$inst getBBox]] macro_left macro_bottom macro_right macro_top
    if { $macro_right + 2 < $left || $macro_left - 2 > $right } {
      continue
    }
    set cut {}
    foreach band $bands {
      lassign $band band_bottom band_top
      if { $macro_bottom - 2 > $band_bottom + 2.16 } {
        lappend cut [list $band_bottom [expr { min($band_top, $macro_bottom - 2) }]]
      }
      if { $macro_top + 2 < $band_top - 2.16 } {
        lappend cut [list [expr { max($band_bottom, $macro_top + 2) }] $band_top]
      }
    }
    set bands $cut
  }
  return $bands
}

# Row-aligned spine band, clear of the partitions' halos
set spine_bottom [expr { ceil(($sw_top + 2.0 - $core_bottom) / 0.27) * 0.27 + $core_bottom }]
set spine_top [expr { floor(($nw_bottom - 2.0 - $core_bottom) / 0.27) * 0.27 + $core_bottom }]

# Keep cells back from the west pins over the band
# The west edge has a pin on most M4 tracks there. A strip of open rows lets
# their wires fan in and drop to the port buffers and registers, which would
# otherwise stand in a solid column at the pins. The blockage is soft, so
# that the rows and their end caps stay.
set strip [odb::dbBlockage_create $block [dbu_of $core_left] [dbu_of $spine_bottom] \
  [dbu_of [expr { $core_left + $::env(WEST_PIN_STRIP) }]] [dbu_of $spine_top]]
$strip setSoft

# Crossbars beside their columns, over the partitions' staged-data pins, each
# with its gather logic, so that only the gathered sector crosses the die
set west_centre [expr { [pin_centre {u_slice_nw u_slice_sw} stage_rd_data*] + $::env(CROSSBAR_WEST_SHIFT) }]
set east_centre [pin_centre {u_slice_ne u_slice_se} stage_rd_data*]
fence_unit crossbar_west "u_crossbar_w.*" $west_centre \
  [spine_bands [expr { $west_centre - 15 }] [expr { $west_centre + 15 }] $spine_bottom $spine_top] 1
fence_unit crossbar_east "u_crossbar_e.*" $east_centre \
  [spine_bands [expr { $east_centre - 15 }] [expr { $east_centre + 15 }] $spine_bottom $spine_top] 1

# Buffer each return output, and keep its buffer and the inverter before it
# with the return register: the late change moves these buffers. Each buffer
# and its net to the port are held, so that they outlast the placer's removal
# of synthesis buffers and no repair puts a cell between them.
lassign [unit_cells "u_return_stage.*"] members area
foreach net [get_nets ret_out*] {
  set port [$block findBTerm [get_full_name $net]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inverter [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set buffer [insert_buffer -buffer_cell $::env(OUTLINE_PORT_BUFFER) -net $net \
    -buffer_name ret_out_buffer -net_name ret_out_driven]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1
  [$port getNet] setDoNotTouch 1
  foreach inst [list $inverter $buffer] {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}

# Buffer each return input among its register's cells
# Its pin stands over u_slice_ne, where no cell can stand, so the wire from
# the pin runs west on M6 over the north row and comes down onto the strip on
# M7, short enough for its slew (the floorplan page derives it). The buffer
# is the port's, so that the port meets a buffer; it and the port net are
# held, so that no repair stands a cell in the band by the pin.
foreach net [get_nets ret_in*] {
  set port [$block findBTerm [get_full_name $net]]
  set buffer [insert_buffer -buffer_cell $::env(OUTLINE_PORT_BUFFER) -net $net \
    -buffer_name ret_in_buffer -net_name return_in_driven]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1
  [$port getNet] setDoNotTouch 1
  lappend members $buffer
  set master [$buffer getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
source [file join $::env(LAYOUT_DIR) .. tools return_routing.tcl]

# Return register in a strip along the north spine edge, from the corridor's
# M7 band to past the centre. The late change's wires rise from it to the
# corridor's M6 band, and spread this wide they stay near half of the M7
# tracks.
set length [expr { $::env(RETURN_STRIP) }]
set depth [expr { ceil($area / $::env(REGION_DENSITY) / $length / 0.27) * 0.27 }]
fence_cells return_register $members $area [expr { $m7_right + 0.5 + $length / 2.0 }] \
  [list [list [expr { $spine_top - $depth }] $spine_top]]
