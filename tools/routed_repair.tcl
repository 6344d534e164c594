# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Time the built tree against the level's functional constraints
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Take the fillers out, so that repair finds room for its cells
remove_fillers

# Repair on extracted parasitics, routing each round's changes and keeping
# only rounds that gain
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Repair the slew of the scan enable and test mode trees on the routed wires
# Case analysis holds both ports constant in functional mode, so the rounds
# above leave their nets alone, while sign-off checks their slew in every
# mode. Time the ports as ordinary inputs with no path from them, so that
# only their slew and load count, then go back to the functional constraints.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_routed_timing -rounds 1 -skip_hold -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
read_sdc $::env(LAYOUT_FUNC_SDC)

# Drive harder the wires that the rounds left over a slew limit
# The scan enable round's routing can lead a neighbour's wire round, and
# the repair's own rounds may then find no place for a repeater that gains:
# on the top of commit 14ffdfc a partition input, u_slice_ne/lane_coord[134],
# came out with 201 um of wire over the partition from a BUFx3 50 um west
# of it, 8% over its limit at SS by this timer, and two rounds of repair
# did not bring it under. Each buffer or inverter that drives a pin past its
# limit here takes the strongest size of its kind in its threshold voltage
# (BUFx12f, INVx13), whose drive takes such a wire under the limit; with
# every other cell held, the grown cell is legalized and its nets routed
# again. A pin behind any other driver, or on a held net, is listed.
extract_parasitics -ext_model_file $::env(RCX_RULES)
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string trim $line] == "" || [string trim $line] == "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
      || [regexp {^-+$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
      utl::error FLW 921 "routed repair: unread line in the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set block [ord::get_db_block]
set grown {}
foreach pin_name [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set db_net [$block findNet [get_full_name $net]]
  if { [llength $driver] != 1 || [$db_net isDoNotTouch] } {
    puts "Routed repair: $pin_name past its slew limit, on a held net or without one driving cell"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|INV)x[0-9]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> kind vt] || [$inst isDoNotTouch] } {
    puts "Routed repair: $pin_name past its slew limit, driven by [$inst getName] ($master), left"
    continue
  }
  set strong [expr { $kind == "BUF" ? "BUFx12f" : "INVx13" }]_ASAP7_75t_$vt
  if { $strong == $master || [lsearch -exact $grown $inst] >= 0 } {
    continue
  }
  if { ![$inst swapMaster [[ord::get_db] findMaster $strong]] } {
    utl::error FLW 922 "routed repair: [$inst getName] cannot take $strong"
  }
  puts "Routed repair: $pin_name past its slew limit, [$inst getName] from $master to $strong"
  lappend grown $inst
}
if { [llength $grown] > 0 } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $grown $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $grown {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_slew_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set left [slew_violators]
  puts "Routed repair: [llength $grown] drivers grown, [llength $left] pins past their slew limit after: $left"
}

# Bring the buffers of the longest return inputs nearer their pins
# Each return input's port net is held, and its slew at the buffer, driven
# by the port's assumed BUFx4, grows with the square of its routed length.
# Placement holds each buffer within RETURN_INPUT_REACH um of its pin, but
# the detailed route leads some wires round: of 540, 11 ran over 210 um on
# a trial of commit 7e3d98c, and two of those were over the slew limit at
# SS. A buffer whose port wire is longer than RETURN_INPUT_ROUTED um moves
# east along its row by the excess and 10 um more, within the return
# register's strip, with every other cell held; its two nets are routed
# again, the rest of the run to the register becoming the buffer's own
# wire.
if { [info exists ::env(RETURN_INPUT_ROUTED)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { round($::env(RETURN_INPUT_ROUTED) * $dbu) }]
  set strip_right 0
  foreach box [[$block findRegion return_register] getBoundaries] {
    set strip_right [expr { max($strip_right, [$box xMax]) }]
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set moved {}
  foreach bterm [$block getBTerms] {
    if { ![string match "ret_in*" [$bterm getName]] } {
      continue
    }
    set wire [[$bterm getNet] getWire]
    if { $wire == "NULL" || [$wire getLength] <= $limit } {
      continue
    }
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    lassign [$buffer getLocation] x y
    set to_x [expr { min($x + [$wire getLength] - $limit + 10 * $dbu, $strip_right - [[$buffer getMaster] getWidth]) }]
    if { $to_x > $x } {
      puts [format "Return inputs: %s, %.1f um routed, buffer %s moved %.1f um east" [$bterm getName] \
        [expr { [$wire getLength] / double($dbu) }] [$buffer getName] [expr { ($to_x - $x) / double($dbu) }]]
      $buffer setLocation $to_x $y
      lappend moved $buffer
    }
  }
  if { [llength $moved] > 0 } {
    set held {}
    foreach inst [$block getInsts] {
      if { [lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach buffer $moved {
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  if { [llength $moved] > 0 } {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_return_drc.rpt -verbose 1
  }
  puts "Return inputs: [llength $moved] buffers moved nearer their pins"
}

# Mend what markers the rounds left, then fill the rows again
set left [finish_route]
puts "Routed repair: $left route markers left"
filler_placement $::env(FILL_CELLS)
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_route_repaired.odb
write_sdc $::env(RESULTS_DIR)/5_route_repaired.sdc
