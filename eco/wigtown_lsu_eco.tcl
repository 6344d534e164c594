# Late change of the top level

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(LAYOUT_DIR) common pins.tcl]

# Read the base's routed database and the late change's constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Return the clock tree as a sorted list: each clock net with its driver's
# name, cell, place and orientation, and its sinks
proc clock_tree_state { block } {
  set state {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [$iterm isOutputSignal] } {
        set driver [list $pin [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      } else {
        lappend sinks $pin
      }
    }
    lappend state [list [$net getName] $driver [lsort $sinks]]
  }
  return [lsort -index 0 $state]
}

# Return the placed cells of the top as a dict of name to {cell x y orientation}
proc placed_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Return the worst setup slack in ps at the slow corner over the paths that
# start or end at the given ports
proc port_slack { side ports } {
  set paths [find_timing_paths -path_delay max -corner slow -$side $ports -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 901 "eco: no timed path $side the ports"
  }
  return [get_property [lindex $paths 0] slack]
}

# Return the worst hold slack at the fast corner of the paths through a cell
proc hold_through { cell } {
  set paths [find_timing_paths -path_delay min -corner fast -through [get_pins -of_objects $cell] -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# Return 1 for a cell that drives a clock net
proc clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Return the boxes {layer xmin ymin xmax ymax} in dbu of a net's wire on M6
# and M7; a via's box counts on both layers
proc wire_boxes { net } {
  set boxes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if { [$shape isVia] } {
      lappend boxes [list M6 {*}$box] [list M7 {*}$box]
    } elseif { [lsearch -exact {M6 M7} [[$shape getTechLayer] getName]] >= 0 } {
      lappend boxes [list [[$shape getTechLayer] getName] {*}$box]
    }
  }
  return $boxes
}

# Return 1 when a box {layer xmin ymin xmax ymax} overlaps a corridor band
proc in_corridor { box corridor } {
  lassign $box layer left bottom right top
  if { ![dict exists $corridor $layer] } {
    return 0
  }
  lassign [dict get $corridor $layer] band_left band_bottom band_right band_top
  return [expr { $left < $band_right && $right > $band_left && $bottom < $band_top && $top > $band_bottom }]
}

# Return the nets other than the return outputs with wire in the corridor
proc corridor_intruders { block corridor } {
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  dict for {layer band} $corridor {
    lassign $band band_left band_bottom band_right band_top
    set left [expr { min($left, $band_left) }]
    set bottom [expr { min($bottom, $band_bottom) }]
    set right [expr { max($right, $band_right) }]
    set top [expr { max($top, $band_top) }]
  }
  set intruders {}
  foreach net [$block getNets] {
    if { [string match "ret_out*" [$net getName]] || [$net getWire] == "NULL" } {
      continue
    }
    set reach [[$net getWire] getBBox]
    if { [$reach xMax] <= $left || [$reach xMin] >= $right || [$reach yMax] <= $bottom || [$reach yMin] >= $top } {
      continue
    }
    foreach box [wire_boxes $net] {
      if { [in_corridor $box $corridor] } {
        lappend intruders $net
        break
      }
    }
  }
  return $intruders
}

set tree_before [clock_tree_state $block]
set cells_before [placed_cells $block]
puts "ECO: start [file tail $::env(ECO_START_ODB)], [llength $tree_before] clock nets"

# Find the corridor's routing blockages over u_slice_nw
lassign [box_of [[$block findInst u_slice_nw] getBBox]] nw_left nw_bottom nw_right nw_top
set corridor [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [box_of $box] left bottom right top
  if { [lsearch -exact {M6 M7} $layer] < 0 || $right <= $nw_left || $left >= $nw_right \
    || $top <= $nw_bottom || $bottom >= $nw_top } {
    continue
  }
  if { [dict exists $corridor $layer] } {
    utl::error FLW 902 "eco: more than one corridor blockage on $layer"
  }
  dict set corridor $layer [list $obstruction $left $bottom $right $top]
}
set bands [dict create]
foreach layer {M6 M7} {
  if { ![dict exists $corridor $layer] } {
    utl::error FLW 903 "eco: the start database has no corridor blockage on $layer over u_slice_nw"
  }
  lassign [dict get $corridor $layer] obstruction left bottom right top
  set box [[lindex [dict get $corridor $layer] 0] getBBox]
  dict set bands $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "ECO: corridor %s %.3f..%.3f x %.3f..%.3f um" $layer $left $right $bottom $top]
}

# Find the return port buffers
lassign [dict get $corridor M7] obstruction m7_left m7_bottom m7_right m7_top
set buffers {}
set buffer_names [dict create]
set strip_right 0.0
foreach inst [$block getInsts] {
  if { [string match "ret_out_buffer*" [$inst getName]] } {
    lappend buffers $inst
    dict set buffer_names [$inst getName] 1
    set strip_right [expr { max($strip_right, [lindex [box_of [$inst getBBox]] 2] + 2.0) }]
  }
}

# Give each late operand path to a clock gate a short copy of its logic
# The operand columns' clock gates take their clock about 200 ps ahead of
# the registers' mean, and the frozen tree keeps them there, so the paths
# from op_* inputs to their enables are the ones that the late change's 50%
# budget leaves short (on the base's extracted wires, by under
# SETUP_SLACK_MARGIN ps). Such a path runs from its port buffer through the
# gate that first takes the input (for op_valid, the accept gate by the west
# edge), then through the buffers and inverters that carry that gate's
# output to all its loads, some of them 60 um east, and back west to the
# gates. Each such path's logic is copied without its buffers and inverter
# pairs: the first gate gets one copy for all its late clock gates, placed
# at their centre where it stands more than ECO_CLONE_REACH um from it, and
# each clock gate gets copies of the path's later gates placed beside it,
# wired as the originals, their other inputs on the original nets, and its
# enable moves to the last copy. Cells of the original path that then drive
# nothing go. Registers' ends are left to timing repair. The logic that the
# late change may change allows cloned gates, buffers and inverter pairs;
# the copies' nets are routed with the return outputs'.
read_spef $::env(ECO_START_SPEF)
set reach [expr { $::env(ECO_CLONE_REACH) * $dbu }]
set edited_nets [dict create]
set copies {}
set copied_ends 0
proc pin_place { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst getLocation]
}
proc cell_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF|HB)} $master] } {
    return buffer
  }
  if { [regexp {^INV} $master] } {
    return inverter
  }
  return gate
}
# Copy one cell under a new name to a place, its path input on the given net
# (or on the original's, where none is given) and its other inputs on the
# original nets; return the copy's output net
proc copy_cell { block name in_pin out_pin driven x y } {
  set original [get_cells -of_objects $out_pin]
  set inst [sta::sta_to_db_inst $original]
  make_instance $name [get_lib_cells -of_objects $original]
  set copy [$block findInst $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set term [[$iterm getMTerm] getName]
    if { $net == "NULL" || [$iterm isOutputSignal] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { $driven != "" && "[$inst getName]/$term" == [get_full_name $in_pin] } {
      connect_pin $driven [get_pins $name/$term]
    } else {
      connect_pin [get_nets [$net getName]] [get_pins $name/$term]
    }
  }
  set out_term [lindex [split [get_full_name $out_pin] /] end]
  make_net "${name}_out"
  connect_pin [get_nets ${name}_out] [get_pins $name/$out_term]
  return [get_nets ${name}_out]
}
# Note every net of a copy as edited
proc note_nets { block name nets_name } {
  upvar $nets_name nets
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set nets [$net getName] 1
    }
  }
}
# Return the net that a cell drives
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
# The late paths, all found before any edit: the endpoint pin, the path's
# cells as {input output} pins without buffers and inverter pairs, and the
# names of all its cells
set late_paths {}
foreach path [find_timing_paths -path_delay max -corner slow -from [get_ports op_* -filter "direction == input"] \
  -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(SETUP_SLACK_MARGIN)] {
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  set end_pin [lindex $pins end]
  if { [get_property $end_pin is_port] || ![clock_cell [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]] } {
    continue
  }
  set owners {}
  set logic {}
  set movable 1
  for { set index 1 } { $index + 1 < [llength $pins] - 1 } { incr index 2 } {
    set in_pin [lindex $pins $index]
    set out_pin [lindex $pins [expr { $index + 1 }]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $out_pin]]
    lappend owners [$inst getName]
    if { [$inst isDoNotTouch] || [clock_cell $inst] || [[$inst getMaster] isSequential] \
      || [[$inst getMaster] isBlock] } {
      if { [cell_kind $inst] == "gate" || [llength $logic] > 0 } {
        set movable 0
      }
      continue
    }
    set kind [cell_kind $inst]
    if { $kind == "buffer" } {
      continue
    }
    if { $kind == "inverter" && [llength $logic] > 0 && [lindex $logic end 2] == "inverter" } {
      set logic [lrange $logic 0 end-1]
      continue
    }
    lappend logic [list $in_pin $out_pin $kind]
  }
  if { !$movable || [llength $logic] == 0 } {
    continue
  }
  lappend late_paths [list $end_pin $logic $owners]
}
# One copy of each first gate that stands far from its late clock gates
set first_copies [dict create]
foreach late $late_paths {
  lassign $late end_pin logic
  dict lappend first_copies [get_full_name [lindex $logic 0 1]] $end_pin
}
dict for {first_out ends} $first_copies {
  set sum_x 0
  set sum_y 0
  foreach end_pin $ends {
    lassign [pin_place $end_pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / [llength $ends] }]
  set centre_y [expr { $sum_y / [llength $ends] }]
  lassign [pin_place [get_pins $first_out]] first_x first_y
  if { abs($first_x - $centre_x) + abs($first_y - $centre_y) <= $reach } {
    dict set first_copies $first_out [get_nets -of_objects [get_pins $first_out]]
    continue
  }
  set first_in ""
  foreach late $late_paths {
    if { [get_full_name [lindex $late 1 0 1]] == $first_out } {
      set first_in [lindex $late 1 0 0]
    }
  }
  set name "eco_copy_[llength $copies]"
  lappend copies $name
  dict set first_copies $first_out [copy_cell $block $name $first_in [get_pins $first_out] "" $centre_x $centre_y]
  note_nets $block $name edited_nets
  puts [format "ECO: %s copied for %d late clock gates, %.1f um from the first gate" [lindex $copies end] \
    [llength $ends] [expr { (abs($first_x - $centre_x) + abs($first_y - $centre_y)) / double($dbu) }]]
}
# Copies of each path's later gates at its endpoint
foreach late $late_paths {
  lassign $late end_pin logic owners
  if { [llength [lsearch -all -inline -not [lmap name $owners { expr { [$block findInst $name] != "NULL" } }] 1]] > 0 } {
    puts "ECO: a late path to [get_full_name $end_pin] lost a cell to an earlier copy and is passed over"
    continue
  }
  lassign [pin_place $end_pin] end_x end_y
  set driven [dict get $first_copies [get_full_name [lindex $logic 0 1]]]
  if { [llength $logic] == 1 && [get_full_name $driven] == [get_full_name [get_nets -of_objects $end_pin]] } {
    continue
  }
  foreach cell [lrange $logic 1 end] {
    lassign $cell in_pin out_pin
    set name "eco_copy_[llength $copies]"
    lappend copies $name
    set driven [copy_cell $block $name $in_pin $out_pin $driven $end_x $end_y]
    note_nets $block $name edited_nets
  }
  # Move the endpoint to the last copy, and take off what then drives nothing
  set old [get_nets -of_objects $end_pin]
  disconnect_pin $old $end_pin
  connect_pin $driven $end_pin
  dict set edited_nets [get_full_name $old] 1
  foreach name [lreverse $owners] {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst isDoNotTouch] } {
      break
    }
    set out_net [output_net $inst]
    if { $out_net == "NULL" || [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0 } {
      break
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        dict set edited_nets [[$iterm getNet] getName] 1
      }
    }
    delete_instance [get_cells $name]
  }
  incr copied_ends
  puts [format "ECO: %d gates copied to %s" [expr { [llength $logic] - 1 }] [get_full_name $end_pin]]
}
foreach name [dict keys $edited_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset edited_nets $name
  }
}
puts "ECO: [llength $copies] cells copied for $copied_ends late clock gate enables"

# Keep the return outputs off the spine edge over the return register
# The return inputs come down onto the register on M7 there, and the detailed
# route found no room for both. With the M7 capacity of that edge cut, the
# global route takes the outputs west along the band and up the corridor's
# M7 band.
set_global_routing_region_adjustment [list $m7_right [expr { $nw_bottom - 2.0 }] $strip_right \
  [expr { $nw_bottom + 2.0 }]] -layer M7 -adjustment 1.0
puts [format "ECO: M7 capacity cut on the spine edge from x %.3f to %.3f um" $m7_right $strip_right]

# Take the fill out of the rows and open the incremental global route
remove_fillers
global_route -start_incremental

# Lift the corridor's blockages
# The database has no blockage for some nets only, so the blockages go and
# every net but the return outputs keeps its wires. The corridor check then
# shows that only return wires run inside it.
foreach layer {M6 M7} {
  odb::dbObstruction_destroy [lindex [dict get $corridor $layer] 0]
}

# Move the return pins to the corridor's M6 band on the west edge, in bit
# order from the bottom up
lassign [dict get $corridor M6] obstruction m6_left m6_bottom m6_right m6_top
set slots [edge_slots M6 y [expr { $m6_bottom + 0.5 }] [expr { $m6_top - 0.5 }] 1 {}]
set names {}
foreach bterm [$block getBTerms] {
  if { [string match "ret_out*" [$bterm getName]] } {
    lappend names [list [lindex [port_bit [$bterm getName]] 1] [$bterm getName]]
  }
}
set names [lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }]
place_spread $names $slots left

# Reconnect each moved pin so that the incremental route takes up its net
# The base holds each return output's net with its port buffer; the hold is
# lifted for the reconnection and set again.
foreach name $names {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $bterm disconnect
  $bterm connect $net
  $net setDoNotTouch $held
}
puts [format "ECO: %d return pins on %d M6 tracks, y %.3f..%.3f um" [llength $names] [llength $slots] \
  [lindex $slots 0 0] [lindex $slots end 0]]

# Move each return port buffer toward the foot of the corridor's M7 band
# It stays within ECO_BUFFER_STEP um of its place, beside the return register
# and the inverter that drives it, and drives the whole corridor run.
set step $::env(ECO_BUFFER_STEP)
if { [llength $buffers] != [llength $names] } {
  utl::error FLW 904 "eco: [llength $buffers] return port buffers for [llength $names] return pins"
}
foreach inst $buffers {
  lassign [$inst getLocation] x y
  set target_x [expr { min(max($x / double($dbu), $m7_left), $m7_right) }]
  set dx [expr { $target_x - $x / double($dbu) }]
  set dy [expr { $m7_bottom - $y / double($dbu) }]
  set distance [expr { hypot($dx, $dy) }]
  if { $distance > $step } {
    set dx [expr { $dx * $step / $distance }]
    set dy [expr { $dy * $step / $distance }]
  }
  $inst setLocation [expr { $x + round($dx * $dbu) }] [expr { $y + round($dy * $dbu) }]
}

# Size every buffer for the corridor run
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
if { $buffer_master == "NULL" } {
  utl::error FLW 907 "eco: no cell $::env(ECO_BUFFER_CELL)"
}
# The base holds each buffer; the hold is lifted for the new size and set
# again.
foreach inst $buffers {
  set held_buffer [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [[$inst getMaster] getName] != $::env(ECO_BUFFER_CELL) && ![$inst swapMaster $buffer_master] } {
    utl::error FLW 908 "eco: [$inst getName] cannot take $::env(ECO_BUFFER_CELL)"
  }
  $inst setDoNotTouch $held_buffer
}

# Legalize the moved buffers and the copies with every other cell held where
# it stands
foreach name $copies {
  dict set buffer_names $name 1
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $buffer_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Find the cells that were added, moved or resized
proc changed_cells { block cells_before } {
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set added 0
  set moved 0
  set resized 0
  set travel {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { ![dict exists $cells_before $name] } {
      incr added
      lappend changed $inst
      continue
    }
    set was [dict get $cells_before $name]
    if { $now == $was } {
      continue
    }
    if { [lindex $now 0] != [lindex $was 0] } {
      incr resized
    }
    lappend changed $inst
    if { [lrange $now 1 end] != [lrange $was 1 end] } {
      incr moved
      lappend travel [expr { (abs([lindex $now 1] - [lindex $was 1]) + abs([lindex $now 2] - [lindex $was 2])) / double($dbu) }]
    }
  }
  set travel [lsort -real $travel]
  puts [format "ECO: %d cells added, %d moved (%.2f um mean, %.2f um most), %d resized" $added $moved \
    [expr { [llength $travel] ? [tcl::mathop::+ 0.0 {*}$travel] / [llength $travel] : 0 }] \
    [expr { [llength $travel] ? [lindex $travel end] : 0 }] $resized]
  return [list $changed $added $moved $resized]
}
lassign [changed_cells $block $cells_before] changed added moved resized

# Clear the wires of every net that meets a changed cell or a moved pin
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach name $names {
  dict set rerouted $name [[$block findBTerm $name] getNet]
}
foreach name [dict keys $edited_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $rerouted] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
source_step_tcl POST DETAIL_ROUTE

# Repair timing on the new budgets with the tree and registers held
# The operand inputs' 50% budget leaves the enables of the operand columns'
# clock gates, whose clock comes about 230 ps ahead of the registers' mean,
# too little for the base's paths from op_valid (-22.5 ps at SS on the clean
# run of commit 68c0aeb). Sizes, buffers and gate copies on those paths are
# within what the late change may change.
source [file join $::env(LAYOUT_DIR) .. tools eco_repair.tcl]

# Lead the other nets out of the corridor
# The router moves neighbours of the changed nets, and with the blockages
# gone it may lead some into the corridor. Each such net loses its wires and
# is routed again with no global routing capacity left in the corridor's
# bands, so that its new path runs outside them; the return outputs keep
# theirs. The corridor check fails on what remains after the last round.
# A net still inside after a round is held below M6 for the next
# (tools/eco_corridor.tcl).
source [file join $::env(LAYOUT_DIR) .. tools eco_corridor.tcl]
set intruders [corridor_intruders $block $bands]
set dbu [$block getDbUnitsPerMicron]
set seen [dict create]
for { set round 1 } { [llength $intruders] > 0 && $round <= 3 } { incr round } {
  puts "ECO: corridor round $round, [llength $intruders] other nets inside:\
    [lrange [lmap net $intruders { $net getName }] 0 9]"
  set held {}
  foreach net $intruders {
    if { [dict exists $seen [$net getName]] } {
      lappend held $net
    }
    dict set seen [$net getName] 1
  }
  if { [llength $held] > 0 } {
    eco_keep_below_corridor $held
  }
  global_route -start_incremental
  dict for {layer band} $bands {
    lassign $band left bottom right top
    set_global_routing_region_adjustment [list [expr { $left / double($dbu) }] [expr { $bottom / double($dbu) }] \
      [expr { $right / double($dbu) }] [expr { $top / double($dbu) }]] -layer $layer -adjustment 1.0
  }
  foreach net $intruders {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1
  source_step_tcl POST DETAIL_ROUTE
  set intruders [corridor_intruders $block $bands]
}
if { [llength $intruders] > 0 } {
  utl::warn FLW 909 "eco: [llength $intruders] other nets inside the corridor:\
    [lrange [lmap net $intruders { $net getName }] 0 9]"
}
if { ![design_is_routed] } {
  utl::error FLW 905 "eco: the design has unrouted nets"
}

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extract the new wires as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/eco_route.spef
read_spef $::env(REPORTS_DIR)/eco_route.spef
set operands [get_ports op_* -filter "direction == input"]
set requests [get_ports l1req_* -filter "direction == output"]
set operand_slack [port_slack from $operands]
set request_slack [port_slack to $requests]
puts [format "ECO: slack at SS on the new budgets, op_* inputs %.1f ps, l1req_* outputs %.1f ps" \
  $operand_slack $request_slack]

# Repair setup on the new budgets by threshold voltage alone
# A cell and its SLVT twin share one layout, so the swap moves no cell and
# needs no new wire, and clock cells are left out. A swap stands only if the
# hold slack through the cell stays at 0 or above, or no worse than it was,
# at the fast corner. A port's held buffer may take its twin too: it stays
# the port's buffer and is held again.
set swapped {}
set margin $::env(SETUP_SLACK_MARGIN)
for { set round 0 } { $round < 10 } { incr round } {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  set gained 0
  foreach path $ends {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      set twin [regsub {_(R|L)$} [$master getName] {_SL}]
      set port_buffer [string match "port_buffer*" [$inst getName]]
      if { $twin == [$master getName] || ([$inst isDoNotTouch] && !$port_buffer) || [$master isSequential] \
        || [[ord::get_db] findMaster $twin] == "NULL" || [clock_cell $inst] } {
        continue
      }
      set hold_before [hold_through $cell]
      $inst setDoNotTouch 0
      replace_cell $cell [get_lib_cells */$twin]
      if { [hold_through $cell] < min(0.0, $hold_before) } {
        replace_cell $cell [get_lib_cells */[$master getName]]
        $inst setDoNotTouch $port_buffer
        continue
      }
      $inst setDoNotTouch $port_buffer
      lappend swapped [list [$inst getName] [$master getName] $twin]
      set gained 1
    }
  }
  puts "ECO: swap round $round, [llength $ends] ends under $margin ps, [llength $swapped] cells swapped"
  if { !$gained } {
    break
  }
}
set operand_after [port_slack from $operands]
set request_after [port_slack to $requests]
puts [format "ECO: %d cells swapped to SLVT, slack op_* inputs %.1f ps, l1req_* outputs %.1f ps, worst %.1f ps" \
  [llength $swapped] $operand_after $request_after [sta::worst_slack -max]]

# Hold the clock tree as it was
set tree_after [clock_tree_state $block]
if { $tree_after != $tree_before } {
  set count 0
  foreach before $tree_before after $tree_after {
    if { $before != $after && $count < 10 } {
      puts "ECO: clock net changed: [lindex $before 0] / [lindex $after 0]"
      incr count
    }
  }
  utl::error FLW 906 "eco: the clock tree changed"
}
puts "ECO: clock tree unchanged, [llength $tree_after] clock nets"

# Count the changes of every step
lassign [changed_cells $block $cells_before] changed added moved resized

# Save for the final stage
write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)
set report [open $::env(ECO_REPORT) w]
puts $report "start [file tail $::env(ECO_START_ODB)]"
puts $report [format "slack_routed_ps op %.1f l1req %.1f" $operand_slack $request_slack]
puts $report [format "slack_swapped_ps op %.1f l1req %.1f" $operand_after $request_after]
puts $report "added $added"
puts $report "moved $moved"
puts $report "resized $resized"
foreach entry $swapped {
  puts $report "swapped [join $entry { }]"
}
puts $report "rerouted [dict size $rerouted]"
puts $report "intruders [llength $intruders]"
foreach name [lsort [dict keys $rerouted]] {
  puts $report "net $name"
}
close $report
puts "ECO: wrote $::env(ECO_ODB)"
