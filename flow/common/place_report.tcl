# Placement timing at the slow corner

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# Note every constraint whose objects are missing while the SDC is read
set ::unmatched {}
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
  rename $finder layout_$finder
  proc $finder { args } [string map [list FINDER $finder] {
    set found [layout_FINDER {*}$args]
    if { [llength $found] == 0 } {
      lappend ::unmatched "FINDER $args"
    }
    return $found
  }]
}
read_sdc $::env(LAYOUT_SDC)
foreach finder $finders {
  rename $finder {}
  rename layout_$finder $finder
}

# Hold the report to 5% derate and 28 ps of setup uncertainty, whatever the
# constraints say; their own derate on the SRAMs' typical-only views stays
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 28 [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Return 1 for a net driven by a tie cell
proc tied_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if { $type == "CORE_TIEHIGH" || $type == "CORE_TIELOW" } {
      return 1
    }
  }
  return 0
}

# Find timing ends that no constraint reaches, other than unconnected scan
# inputs and constant pins
set unconstrained {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if { [get_property $pin direction] == "output" && [get_property $pin is_port] == 0 } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" || $net == "NULL" || [tied_net [get_full_name $net]] } {
    continue
  }
  if { ![get_property $pin is_port] && [lsearch -exact {0 1} [sta::pin_sim_logic_value $pin]] >= 0 } {
    continue
  }
  set slack [get_property $pin slack_max]
  if { $slack == "INF" || $slack > 1e20 } {
    lappend unconstrained [get_full_name $pin]
  }
}

# Find cells whose supply pins are not on a supply net
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set report [open $::env(LAYOUT_REPORT) w]
puts $report "Placement timing at the slow corner: [file tail $::env(LAYOUT_ODB)]"
puts $report "Derate 0.95 early, 1.05 late, setup uncertainty 28 ps"
puts $report [format "WNS %.1f ps" [sta::worst_slack -max]]
puts $report [format "TNS %.1f ps" [sta::total_negative_slack -max]]
puts $report "Unmatched constraints: [llength $::unmatched]"
foreach item $::unmatched {
  puts $report "  $item"
}
puts $report "Unconstrained endpoints: [llength $unconstrained]"
foreach item [lrange $unconstrained 0 49] {
  puts $report "  $item"
}
puts $report "Unconnected supply pins: [llength $unpowered]"
foreach item [lrange $unpowered 0 49] {
  puts $report "  $item"
}
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $::env(LAYOUT_REPORT)
report_check_types -max_slew -max_capacitance -violators >> $::env(LAYOUT_REPORT)

set failures [expr { [llength $::unmatched] + [llength $unconstrained] + [llength $unpowered] }]
puts "Placement report: $::env(LAYOUT_REPORT)"
if { $failures > 0 } {
  puts "Placement check FAIL: [llength $::unmatched] unmatched constraints,\
    [llength $unconstrained] unconstrained endpoints, [llength $unpowered] unconnected supply pins"
  exit 1
}
puts "Placement check PASS"
