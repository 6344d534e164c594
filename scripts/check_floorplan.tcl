# Floorplan and scan check

# Read a placed database, or a DEF with the flow's LEF files
if { [info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) != "" } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set source $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_ODB)
  set source $::env(LAYOUT_ODB)
}
set level $::env(LAYOUT_LEVEL)
puts "check_floorplan: $level, $source"

source [file join [file dirname [info script]] .. flow common scan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set ::failures 0
set ::checks 0
set ::not_checked {}

# Plan figures that the layout is held to
# The outline is computed from the netlist for 54%. Rounding to the row and
# track grids, the estimate of taps and the floorplan's gate sizing move that
# by under a point, so 1.5 points catch an outline that no longer fits its
# netlist. Buffers that timing-driven placement adds come on top and are
# held to a ceiling instead.
set target_utilization 54.0
set utilization_tolerance 1.5
set placed_ceiling 60.0
# A routed database also holds the clock tree and the hold delay cells,
# which the top needs by the thousand on its inputs
if { [info exists ::env(LAYOUT_ROUTED)] && $::env(LAYOUT_ROUTED) } {
  set placed_ceiling 65.0
}
set partition_top_layer M5
set top_top_layer M7
set gap_limit 12.0
set channel_limit 4.0
# An SRAM stands at most one M4 track below the core edge, where its pins were snapped onto tracks
set sram_edge_slack 0.048
set spine_least 50.0
set chain_limit 800

proc check { name passed detail } {
  incr ::checks
  if { $passed } {
    puts [format "  PASS  %-28s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc not_checked { name detail } {
  puts [format "  ----  %-28s not checked: %s" $name $detail]
  lappend ::not_checked $name
}

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Return {xmin ymin xmax ymax} in um of a box
proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc overlap_area { a b } {
  set width [expr { min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0]) }]
  set height [expr { min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]) }]
  if { $width <= 0 || $height <= 0 } {
    return 0.0
  }
  return [expr { $width * $height }]
}

proc layer_number { name } {
  if { [regexp {^M(\d+)$} $name -> number] } {
    return $number
  }
  return 0
}

# Return the die edge a pin lies on, and its position along that edge
proc pin_edge { bterm die } {
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set y [um [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  lassign $die left bottom right top
  set distances [list \
    [list left [expr { $x - $left }] $y] [list right [expr { $right - $x }] $y] \
    [list bottom [expr { $y - $bottom }] $x] [list top [expr { $top - $y }] $x]]
  set nearest [lindex [lsort -real -index 1 $distances] 0]
  return [list [lindex $nearest 0] [lindex $nearest 2]]
}

proc pin_layer { bterm } {
  set bpin [lindex [$bterm getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

# Return the worst spacing shortfall of pins on one layer of one edge, in um
proc pin_spacing_shortfall { positions pitch } {
  set sorted [lsort -real $positions]
  set worst 0.0
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    set gap [expr { [lindex $sorted $i] - [lindex $sorted [expr { $i - 1 }]] }]
    set shortfall [expr { $pitch - $gap }]
    if { $shortfall > $worst + 1e-6 } {
      set worst $shortfall
    }
  }
  return $worst
}

proc track_pitch { layer_name } {
  set layer [$::tech findLayer $layer_name]
  return [um [$layer getPitch]]
}

# Return the side of an instance (left, right, bottom or top) that its signal pins lie on
proc pin_side { inst } {
  lassign [box_um [$inst getBBox]] left bottom right top
  set counts [dict create left 0 right 0 bottom 0 top 0]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    set side [lindex [lsort -real -index 1 [list \
      [list left [expr { $x - $left }]] [list right [expr { $right - $x }]] \
      [list bottom [expr { $y - $bottom }]] [list top [expr { $top - $y }]]]] 0 0]
    dict incr counts $side
  }
  set best left
  foreach side {right bottom top} {
    if { [dict get $counts $side] > [dict get $counts $best] } {
      set best $side
    }
  }
  return $best
}

# Trace an input pin back through buffers, inverters and clock gates to a
# port; return the port's name and the number of inversions on the way
proc trace_root { iterm } {
  set net [$iterm getNet]
  set inversions 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return [list undriven $inversions]
    }
    set inst [$driver getInst]
    if { [regexp {^(INV|CKINV)} [[$inst getMaster] getName]] } {
      incr inversions
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set name [[$input getMTerm] getName]
        if { $name == "CLK" || $name == "A" } {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return [list unknown $inversions]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]

# A DEF gives no core, and the core that its rows span leaves out the top's
# partitions and channels: take the die less the outline's margin instead
if { [info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) != "" } {
  set margin $::env(OUTLINE_MARGIN)
  lassign $die left bottom right top
  set core [list [expr { $left + $margin }] [expr { $bottom + $margin }] \
    [expr { $right - $margin }] [expr { $top - $margin }]]
}
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_area [expr { ($core_right - $core_left) * ($core_top - $core_bottom) }]

# Sort the instances
set partitions {}
set macros {}
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { $name == "lsu_slice" } {
    lappend partitions $inst
  } elseif { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + [master_area $master] }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + [master_area $master] }]
    if { [regexp {^(rebuffer|split|clone|wire|hold|gate_buffer|load_slew|max_cap|port_buffer|ret_in_buffer|ret_out_buffer|sram_clock_buffer|partition_clock_buffer|clkbuf|clkload)} [$inst getName]] } {
      set added_area [expr { $added_area + [master_area $master] }]
    }
  }
  if { [is_flop $name] } {
    lappend flops $inst
  }
}

puts "Utilization"
set partition_area 0.0
foreach inst $partitions {
  set partition_area [expr { $partition_area + [overlap_area [box_um [$inst getBBox]] $core] }]
}
set own_area [expr { $core_area - $partition_area }]
set planned [expr { 100.0 * ($cell_area - $added_area + $macro_area) / $own_area }]
set placed [expr { 100.0 * ($cell_area + $macro_area) / $own_area }]
check "utilization, planned" [expr { abs($planned - $target_utilization) <= $utilization_tolerance }] \
  [format "%.2f%% (cells and taps %.1f um2, macros %.1f um2, area %.1f um2; aim %.0f%% +-%.1f)" \
    $planned [expr { $cell_area - $added_area }] $macro_area $own_area $target_utilization $utilization_tolerance]
check "utilization, placed" [expr { $placed <= $placed_ceiling }] \
  [format "%.2f%% with %.1f um2 of cells that the flow added, ceiling %.0f%%" $placed $added_area $placed_ceiling]

puts "Macros"
set legal 1
set detail "inside the core, on the grid, placed and apart"
set grid [expr { [$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1 }]
set all_blocks [concat $partitions $macros]
foreach inst $all_blocks {
  set box [box_um [$inst getBBox]]
  lassign [$inst getLocation] x y
  if { [lsearch -exact {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    set legal 0
    set detail "[$inst getName] is [$inst getPlacementStatus]"
  } elseif { $x % $grid != 0 || $y % $grid != 0 } {
    set legal 0
    set detail "[$inst getName] is off the manufacturing grid"
  } elseif { [lindex $box 0] < $die_left || [lindex $box 1] < $die_bottom \
      || [lindex $box 2] > $die_right || [lindex $box 3] > $die_top } {
    set legal 0
    set detail "[$inst getName] leaves the die"
  } elseif { [string match "*R90" [$inst getOrient]] || [string match "*R270" [$inst getOrient]] } {
    set legal 0
    set detail "[$inst getName] is turned by 90 degrees"
  }
  foreach other $all_blocks {
    if { $other != $inst && [overlap_area $box [box_um [$other getBBox]]] > 0 } {
      set legal 0
      set detail "[$inst getName] overlaps [$other getName]"
    }
  }
}
check "macro legality" $legal $detail

if { $level == "partition" } {
  set rams {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
      lappend rams $inst
    }
  }
  check "staging SRAMs" [expr { [llength $rams] == 2 }] "[llength $rams] of fakeram7_64x256"
  foreach inst $rams {
    lassign [box_um [$inst getBBox]] left bottom right top
    set side [pin_side $inst]
    set room [dict get [dict create left [expr { $left - $core_left }] \
      right [expr { $core_right - $right }] bottom [expr { $bottom - $core_bottom }] \
      top [expr { $core_top - $top }]] $side]
    check "SRAM at outer edge" [expr { $top <= $core_top + 0.001 && $core_top - $top < $sram_edge_slack }] \
      [format "%s top %.3f, core top %.3f" [$inst getName] $top $core_top]
    check "SRAM pins face logic" [expr { $room >= 5.0 }] \
      [format "%s %s, pins on its %s side with %.1f um to the core edge" \
        [$inst getName] [$inst getOrient] $side $room]
  }

  # Keep-outs: no row within the halo around an SRAM
  set halo 1.0
  set intruders 0
  foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach ram $rams {
      lassign [box_um [$ram getBBox]] left bottom right top
      set keepout [list [expr { $left - $halo }] [expr { $bottom - $halo }] \
        [expr { $right + $halo }] [expr { $top + $halo }]]
      if { [overlap_area $box $keepout] > 0 } {
        incr intruders
      }
    }
  }
  check "SRAM keep-outs" [expr { $intruders == 0 }] "$intruders rows within $halo um of an SRAM"
} else {
  set expected {u_slice_nw R0 u_slice_ne MY u_slice_sw MX u_slice_se R180}
  check "partitions" [expr { [llength $partitions] == 4 }] "[llength $partitions] of lsu_slice"
  set place [dict create]
  foreach {name orient} $expected {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      check "partition $name" 0 "missing"
      continue
    }
    dict set place $name [box_um [$inst getBBox]]
    check "partition $name" [expr { [$inst getOrient] == $orient }] "[$inst getOrient], wanted $orient"
  }
  if { [dict size $place] == 4 } {
    lassign [dict get $place u_slice_nw] nw_left nw_bottom nw_right nw_top
    lassign [dict get $place u_slice_ne] ne_left ne_bottom ne_right ne_top
    lassign [dict get $place u_slice_sw] sw_left sw_bottom sw_right sw_top
    lassign [dict get $place u_slice_se] se_left se_bottom se_right se_top
    set gaps [list \
      "nw to west edge" [expr { $nw_left - $die_left }] "nw to north edge" [expr { $die_top - $nw_top }] \
      "ne to east edge" [expr { $die_right - $ne_right }] "ne to north edge" [expr { $die_top - $ne_top }] \
      "sw to west edge" [expr { $sw_left - $die_left }] "sw to south edge" [expr { $sw_bottom - $die_bottom }] \
      "se to east edge" [expr { $die_right - $se_right }] "se to south edge" [expr { $se_bottom - $die_bottom }]]
    set worst 0.0
    set ordered 1
    foreach {name gap} $gaps {
      set worst [expr { max($worst, $gap) }]
      if { $gap < 0 } {
        set ordered 0
      }
    }
    check "partition gaps" [expr { $ordered && $worst <= $gap_limit }] \
      [format "widest %.2f um to the die edge, limit %.0f um" $worst $gap_limit]

    # Column channels carry only the north pins' wires now
    set north_channel [expr { $ne_left - $nw_right }]
    set south_channel [expr { $se_left - $sw_right }]
    check "column channels" [expr { min($north_channel, $south_channel) >= 0 \
      && max($north_channel, $south_channel) <= $channel_limit + 0.001 }] \
      [format "north %.3f um, south %.3f um, limit %.1f um" $north_channel $south_channel $channel_limit]
    set spine_bottom [expr { max($sw_top, $se_top) }]
    set spine_top [expr { min($nw_bottom, $ne_bottom) }]
    set spine [expr { $spine_top - $spine_bottom }]
    check "spine band" [expr { $spine >= $spine_least }] [format "%.2f um, least %.0f um" $spine $spine_least]
    set middle [expr { ($nw_right + $ne_left) / 2.0 }]

    # Descriptor SRAMs at the east end of the band by the fill ports, pins
    # facing west; register files east of the centre line
    set east_end [expr { $die_left + 0.75 * ($die_right - $die_left) }]
    foreach {name master} {u_desc_tag fakeram7_64x21 u_desc_data fakeram7_64x256} {
      set found 0
      foreach inst $macros {
        if { [[$inst getMaster] getName] == $master && [string match "*${name}*" [$inst getName]] } {
          lassign [box_um [$inst getBBox]] left bottom right top
          set found 1
          set side [pin_side $inst]
          set facing [expr { $name == "u_desc_data" ? $side == "left" : 1 }]
          if { $name == "u_desc_data" } {
            set sram_top $top
          }
          check "$name at east end" [expr { $bottom >= $spine_bottom && $top <= $spine_top \
            && ($left + $right) / 2.0 >= $east_end && $facing }] \
            [format "%s %.1f..%.1f x %.1f..%.1f, pins %s, east quarter from %.1f" [$inst getOrient] \
              $left $right $bottom $top $side $east_end]
        }
      }
      if { !$found } {
        check "$name at east end" 0 "no $master named $name"
      }
    }
    set files 0
    set misplaced {}
    foreach inst $macros {
      if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
        incr files
        lassign [box_um [$inst getBBox]] left bottom right top
        if { $left < $middle || $bottom < $spine_bottom || $top > $spine_top } {
          lappend misplaced [$inst getName]
        }
      }
    }
    check "register files east" [expr { $files == 5 && [llength $misplaced] == 0 }] \
      "$files of fakeregfile_64x64, [llength $misplaced] outside the spine's east half"

    # Return register in the west half, each crossbar within its column
    foreach { pattern low high where } [list \
      "u_return_stage.*" $die_left $middle "the west half" \
      "u_crossbar_w.*" $nw_left $nw_right "the west column" \
      "u_crossbar_e.*" $ne_left $ne_right "the east column"] {
      set count 0
      set sum 0.0
      foreach inst [$block getInsts] {
        if { [string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock] } {
          lassign [box_um [$inst getBBox]] left bottom right top
          set sum [expr { $sum + ($left + $right) / 2.0 }]
          incr count
        }
      }
      set centre [expr { $count > 0 ? $sum / $count : -1.0 }]
      check "[string trimright $pattern .*] placed" [expr { $count > 0 && $centre >= $low && $centre <= $high }] \
        [format "%d cells centred at x %.1f, %s spans %.1f..%.1f" $count $centre $where $low $high]
    }

    # Partition pins on M3 and M5 must meet the top's tracks in every copy
    foreach layer_name {M3 M5} {
      set tracks [$block findTrackGrid [$tech findLayer $layer_name]]
      set grid_x [$tracks getGridX]
      set origin [lindex $grid_x 0]
      set step [expr { [lindex $grid_x 1] - $origin }]
      set off_track 0
      set on_layer 0
      foreach inst $partitions {
        foreach iterm [$inst getITerms] {
          foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if { [$layer getName] != $layer_name || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
              continue
            }
            incr on_layer
            set x [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
            if { ($x - $origin) % $step != 0 } {
              incr off_track
            }
          }
        }
      }
      check "partition $layer_name pins on track" [expr { $on_layer > 0 && $off_track == 0 }] \
        "$on_layer pin shapes in four copies, $off_track off the top's $layer_name tracks"
    }

    # Corridor for the late change's return pins over u_slice_nw
    set corridor [dict create M6 0 M7 0]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [[$box getTechLayer] getName]
      if { [dict exists $corridor $layer] } {
        set area [overlap_area [box_um $box] [dict get $place u_slice_nw]]
        dict set corridor $layer [expr { [dict get $corridor $layer] + $area }]
      }
    }
    check "corridor blockages" [expr { [dict get $corridor M6] > 0 && [dict get $corridor M7] > 0 }] \
      [format "M6 %.0f um2, M7 %.0f um2 over u_slice_nw" [dict get $corridor M6] [dict get $corridor M7]]
  }
}

puts "Pins"
set edges [dict create left {} right {} bottom {} top {}]
set unplaced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] == "NONE" } {
    incr unplaced
    continue
  }
  lassign [pin_edge $bterm $die] edge position
  dict lappend edges $edge [list [$bterm getName] [pin_layer $bterm] $position]
}
check "pins placed" [expr { $unplaced == 0 }] "$unplaced ports without a pin"
puts [format "  pins per edge: west %d, east %d, south %d, north %d" \
  [llength [dict get $edges left]] [llength [dict get $edges right]] \
  [llength [dict get $edges bottom]] [llength [dict get $edges top]]]

# Return the pins of an edge whose name matches none of the patterns
proc strangers { pins patterns } {
  set found {}
  foreach pin $pins {
    set name [lindex $pin 0]
    set known 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set known 1
      }
    }
    if { !$known } {
      lappend found $name
    }
  }
  return $found
}

# Check the pitch of pins on each layer of an edge
proc check_pin_pitch { edge pins layers } {
  foreach {layer tracks} $layers {
    set positions {}
    foreach pin $pins {
      if { [lindex $pin 1] == $layer } {
        lappend positions [lindex $pin 2]
      }
    }
    set pitch [expr { $tracks * [track_pitch $layer] }]
    set shortfall [pin_spacing_shortfall $positions $pitch]
    check "$edge $layer pitch" [expr { $shortfall < 0.001 }] \
      [format "%d pins, at least %.3f um apart (short by %.3f)" [llength $positions] $pitch $shortfall]
  }
}

if { $level == "partition" } {
  set outer [dict get $edges top]
  set outside [dict get $edges left]
  set inner [dict get $edges right]
  set spine [dict get $edges bottom]
  check "outer side empty" [expr { [llength $outer] == 0 }] "[llength $outer] pins on the north side"
  check "die-edge side empty" [expr { [llength $outside] == 0 }] "[llength $outside] pins on the west side"
  check "inner side empty" [expr { [llength $inner] == 0 }] "[llength $inner] pins on the east side"
  set wrong_layer 0
  foreach pin $spine {
    if { [lsearch -exact {M3 M5} [lindex $pin 1]] < 0 } {
      incr wrong_layer
    }
  }
  check "spine edge layers" [expr { $wrong_layer == 0 }] "[llength $spine] pins, $wrong_layer off M3 and M5"
  check_pin_pitch spine $spine {M5 1 M3 2}

  # Keep M5 pins off the supply straps' tracks
  set on_straps 0
  foreach wire [$block getNets] {
    if { ![$wire isSpecial] } {
      continue
    }
    foreach swire [$wire getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M5" } {
          continue
        }
        lassign [box_um $sbox] left bottom right top
        foreach pin $spine {
          if { [lindex $pin 1] == "M5" && [lindex $pin 2] > $left - 0.04 && [lindex $pin 2] < $right + 0.04 } {
            incr on_straps
          }
        }
      }
    }
  }
  check "spine pins off straps" [expr { $on_straps == 0 }] "$on_straps M5 pins on a supply strap's track"
} else {
  set west [dict get $edges left]
  set east [dict get $edges right]
  set north [dict get $edges top]
  set south [dict get $edges bottom]
  set strange [strangers $west {op_* ret_out* clk rst_n}]
  check "west pins" [expr { [llength $strange] == 0 }] "[llength $west] pins, others: [lrange $strange 0 4]"
  set strange [strangers $east {l1req_* desc_* ret_in*}]
  check "east pins" [expr { [llength $strange] == 0 }] "[llength $east] pins, others: [lrange $strange 0 4]"

  # Return input over u_slice_ne, so that the bus runs over the north row,
  # each bit meeting a lone buffer first
  # Each buffer stands within the reach that placement gave it of its pin
  # (RETURN_INPUT_REACH, Manhattan, from the pin's centre to the buffer's
  # origin), with 5 um for the legalization that follows the clock tree
  # stage's last move of them
  set returns 0
  set off_row 0
  set unbuffered 0
  set beyond 0
  set farthest 0.0
  set farthest_name ""
  set reach [expr { [info exists ::env(RETURN_INPUT_REACH)] ? $::env(RETURN_INPUT_REACH) : -1 }]
  foreach pin $east {
    lassign $pin name layer position
    if { ![string match "ret_in*" $name] } {
      continue
    }
    incr returns
    if { [dict size $place] < 4 || $position <= $spine_top } {
      incr off_row
    }
    set bterm [$block findBTerm $name]
    set loads {}
    if { [$bterm getNet] != "NULL" } {
      set loads [[$bterm getNet] getITerms]
    }
    if { [llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      incr unbuffered
      continue
    }
    lassign [box_um [$bterm getBBox]] left bottom right top
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set distance [expr { abs(($left + $right) / 2.0 - [um $x]) + abs(($bottom + $top) / 2.0 - [um $y]) }]
    if { $distance > $farthest } {
      set farthest $distance
      set farthest_name $name
    }
    if { $distance > $reach + 5.0 } {
      incr beyond
    }
  }
  check "return input over north row" [expr { $returns == 540 && $off_row == 0 }] \
    "$returns ret_in pins, $off_row not over u_slice_ne"
  check "return input buffers" [expr { $returns > 0 && $unbuffered == 0 }] \
    "$unbuffered ret_in nets without a lone buffer"
  check "return input reach" [expr { $reach > 0 && $returns > 0 && $beyond == 0 }] \
    [format "%d buffers beyond %.1f um of their pins, farthest %.1f um (%s)" $beyond $reach $farthest $farthest_name]

  # Every port that switches meets a buffer first, or at a registered input
  # the delay cells that hold repair put there, held with the port net as the
  # floorplan document gives; never a register, a gate or a free delay cell
  set logic {}
  set delayed {}
  set held_delays 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact {clk ring_clk} [$bterm getName]] >= 0 } {
      continue
    }
    set first {}
    foreach iterm [$net getITerms] {
      if { [$bterm getIoType] == "INPUT" && [$iterm isInputSignal] } {
        lappend first $iterm
      } elseif { [$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal] } {
        lappend first $iterm
      }
    }
    set held_delay 0
    foreach iterm $first {
      set master_name [[[$iterm getInst] getMaster] getName]
      if { [regexp {^HB} $master_name] } {
        if { ![$net isDoNotTouch] || ![[$iterm getInst] isDoNotTouch] } {
          lappend delayed [$bterm getName]
          set held_delay 0
          break
        }
        set held_delay 1
      } elseif { ![regexp {^BUF} $master_name] } {
        lappend logic [$bterm getName]
        set held_delay 0
        break
      }
    }
    incr held_delays $held_delay
  }
  check "ports meet buffers" [expr { [llength $logic] == 0 && [llength $delayed] == 0 }] \
    "[llength $logic] ports meet a register or a gate: [lrange $logic 0 4], [llength $delayed] meet a delay cell that is not held: [lrange $delayed 0 4]; $held_delays meet held delay cells"

  set strange [strangers $north {ring_* scan_* test_mode}]
  check "north pins" [expr { [llength $strange] == 0 }] "[llength $north] pins, others: [lrange $strange 0 4]"
  check "south pins" [expr { [llength $south] == 0 }] "[llength $south] pins"
  set third [expr { $die_bottom + 2.0 * ($die_top - $die_bottom) / 3.0 }]
  set high 0
  set wrong_layer 0
  foreach pin $west {
    lassign $pin name layer position
    if { $position > $third } {
      incr high
    }
    set over_spine [expr { [dict size $place] == 4 && $position > $spine_bottom && $position < $spine_top }]
    if { !($layer == "M6" || ($layer == "M4" && $over_spine)) } {
      incr wrong_layer
    }
  }
  check "west upper third free" [expr { $high == 0 }] [format "%d pins above %.1f um" $high $third]
  check "west pin layers" [expr { $wrong_layer == 0 }] "$wrong_layer pins off M4 over the spine or M6"
  foreach name {clk rst_n} {
    set at_spine 0
    foreach pin $west {
      if { [lindex $pin 0] == $name && [lindex $pin 2] > $spine_bottom && [lindex $pin 2] < $spine_top } {
        set at_spine 1
      }
    }
    check "$name at spine" $at_spine "on the west edge within the spine band"
  }
  check_pin_pitch west $west {M4 1 M6 1}
  check_pin_pitch east $east {M4 1 M6 1}
  check_pin_pitch north $north {M5 1 M7 1}
}

puts "Routing layers"
if { $level == "partition" } {
  set top_layer $partition_top_layer
} else {
  set top_layer $top_top_layer
}
check "flow routing layer" [expr { $::env(MAX_ROUTING_LAYER) == $top_layer }] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), plan $top_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && ([$net getSigType] == "POWER" || [$net getSigType] == "GROUND") } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer] } {
        incr high_pins
      }
    }
  }
}
check "signal pins under top layer" [expr { $high_pins == 0 }] "$high_pins pin shapes above $top_layer"
set supply_pin_layers {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if { [lsearch -exact $supply_pin_layers $name] < 0 } {
          lappend supply_pin_layers $name
        }
      }
    }
  }
}
if { $level == "partition" } {
  set wanted M5
} else {
  set wanted M9
}
check "supply pin layer" [expr { $supply_pin_layers == $wanted }] "pins on [join $supply_pin_layers { }], plan $wanted"

puts "Scan"
set plain {}
set loose_enable 0
foreach inst $flops {
  set name [[$inst getMaster] getName]
  if { ![is_scan_flop $name] } {
    lappend plain "[$inst getName] ($name)"
    continue
  }
  lassign [trace_root [$inst findITerm SE]] root inversions
  if { $root != "scan_en" || $inversions % 2 != 0 } {
    incr loose_enable
  }
}
check "scan flops" [expr { [llength $plain] == 0 }] \
  "[llength $flops] flops, [llength $plain] without scan: [lrange $plain 0 2]"
check "scan enable" [expr { $loose_enable == 0 }] "$loose_enable scan flops not driven true from scan_en"

# Chains: follow each scan input through SI and QN to the next flop

# Return the scan flop whose SI a net reaches, through the buffers and
# inverters that repair puts on chain nets, or NULL
proc next_scan_flop { net } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 16 && [llength $frontier] > 0 } { incr depth } {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] == "SI" && [is_scan_flop $master_name] } {
          return $inst
        }
        if { [regexp {^(BUF|INV|HB)} $master_name] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return "NULL"
}
set stitched 0
foreach inst $flops {
  if { [is_scan_flop [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] != "NULL" } {
    incr stitched
  }
}
if { $stitched == 0 } {
  not_checked "chains" "no scan input is connected yet"
} else {
  set chains 0
  set longest 0
  set mixed {}
  set seen 0
  foreach bterm [$block getBTerms] {
    if { ![string match "scan_in*" [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    while { $net != "NULL" } {
      set next "NULL"
      set flop [next_scan_flop $net]
      if { $flop != "NULL" } {
        incr length
        set domain [lindex [trace_root [$flop findITerm CLK]] 0]
        if { [lsearch -exact $domains $domain] < 0 } {
          lappend domains $domain
        }
        set next [[$flop findITerm QN] getNet]
      }
      if { $length > 100000 } {
        break
      }
      set net $next
    }
    incr chains
    incr seen $length
    set longest [expr { max($longest, $length) }]
    if { [llength $domains] > 1 } {
      lappend mixed "[$bterm getName] ([join $domains ,])"
    }
  }
  check "chain length" [expr { $chains > 0 && $longest <= $chain_limit }] \
    "$chains chains, longest $longest flops, limit $chain_limit"
  check "chain domains" [expr { [llength $mixed] == 0 }] "mixed: [lrange $mixed 0 3]"
  check "chains cover flops" [expr { $seen == [llength $flops] }] "$seen of [llength $flops] flops on a chain"
}

puts "Flow settings"
check "corners" [expr { $::env(CORNERS) == "slow fast" }] "CORNERS $::env(CORNERS)"
check "DFFHQx4 kept out" [string match "*DFFHQx4*" $::env(DONT_USE_CELLS)] "DONT_USE_CELLS $::env(DONT_USE_CELLS)"

if { $::failures > 0 } {
  puts "check_floorplan: FAIL, $::failures of $::checks checks failed"
  exit 1
}
if { [llength $::not_checked] > 0 } {
  puts "check_floorplan: PASS, $::checks checks passed, not checked: [join $::not_checked {, }]"
} else {
  puts "check_floorplan: PASS, $::checks checks passed"
}
exit 0
