# Pin placement procedures

# Return 1 when the port name matches one of the glob patterns
proc port_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Split a port bit name into its bus name and bit index (-1 for a scalar)
proc port_bit { name } {
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
    return [list $base $index]
  }
  return [list $name -1]
}

# Return the track positions in um of a layer between lo and hi, taking
# every step-th track and leaving out those within a keep-out {from to}
proc edge_slots { layer_name axis lo hi step keepouts } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if { $axis == "x" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set slots {}
  set count 0
  foreach track $tracks {
    set position [expr { $track / double($dbu) }]
    if { $position < $lo || $position > $hi } {
      continue
    }
    if { $count % $step == 0 } {
      set blocked 0
      foreach keepout $keepouts {
        if { $position >= [lindex $keepout 0] && $position <= [lindex $keepout 1] } {
          set blocked 1
        }
      }
      if { !$blocked } {
        lappend slots [list $position $layer_name]
      }
    }
    incr count
  }
  return $slots
}

proc merge_slots { args } {
  return [lsort -real -index 0 [concat {*}$args]]
}

# Return the index of the slot on the layer nearest a position
proc nearest_slot { slots position layer_name } {
  set best -1
  set best_distance 1e9
  set index 0
  foreach slot $slots {
    set distance [expr { abs([lindex $slot 0] - $position) }]
    if { [lindex $slot 1] == $layer_name && $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Keep-outs in x around the M5 supply straps of the core grid, with one
# track of clearance on each side
proc strap_keepouts { lo hi } {
  set width $::env(PDN_M5_WIDTH)
  set pair [expr { 2 * $width + $::env(PDN_M5_SPACING) }]
  set clearance 0.072
  set keepouts {}
  for { set x [expr { $lo + $::env(PDN_M5_OFFSET) - $width / 2.0 }] } { $x < $hi } \
    { set x [expr { $x + $::env(PDN_M5_PITCH) }] } {
    lappend keepouts [list [expr { $x - $clearance }] [expr { $x + $pair + $clearance }]]
  }
  return $keepouts
}

# Place one pin on a die edge at a track position
proc place_edge_pin { name position layer_name edge } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr { [[$tech findLayer $layer_name] getWidth] / double($dbu) }]
  set depth 0.2
  set half [expr { $depth / 2.0 }]
  set die_right [expr { [$die xMax] / double($dbu) }]
  set die_top [expr { [$die yMax] / double($dbu) }]
  switch $edge {
    bottom { set location [list $position $half]; set size [list $width $depth] }
    top { set location [list $position [expr { $die_top - $half }]]; set size [list $width $depth] }
    left { set location [list $half $position]; set size [list $depth $width] }
    right { set location [list [expr { $die_right - $half }] $position]; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Place the ports in order on slots spread evenly over the list
proc place_spread { names slots edge } {
  set count [llength $names]
  set available [llength $slots]
  if { $count > $available } {
    utl::error FLW 713 "pins: $count ports for $available places on the $edge edge"
  }
  set index 0
  foreach name $names {
    set slot [lindex $slots [expr { int(($index + 0.5) * $available / $count) }]]
    place_edge_pin $name [lindex $slot 0] [lindex $slot 1] $edge
    incr index
  }
}

# Return {xmin ymin xmax ymax} in um of a database box
proc box_of { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
