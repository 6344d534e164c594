# Flat timing across the hierarchy

set partitions {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
set insertion_limit 595.0
set skew_limit 100.0
set memory_cells {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}

set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file { name } {
  set path [setting $name]
  if { ![file readable $path] } {
    error "$name: $path is missing"
  }
  return $path
}

# Read the last number of a report, such as report_tns
proc reported_number { command } {
  with_output_to_variable text $command
  if { ![regexp {(-?[0-9]+(\.[0-9]+)?)\s*$} [string trim $text] -> value] } {
    error "unreadable report from '$command': $text"
  }
  return $value
}

# Name the partition copy that holds a pin, or top
proc level_of { name } {
  set head [lindex [split $name /] 0]
  if { $head in $::partitions && [string first / $name] > 0 } {
    return $head
  }
  return top
}

# Tell whether a driver reaches a pin of another instance or a port
# Some cells time one output from another (FAx1 times SN from CON), so an
# arc out of the pin is no load by itself.
proc has_loads { driver } {
  if { [catch { get_property $driver instance } instance] } {
    set instance ""
  }
  foreach edge [get_timing_edges -from $driver] {
    set load [get_property $edge to_pin]
    if { [get_property $load is_port] || [get_property $load instance] ne $instance } {
      return 1
    }
  }
  return 0
}

proc flat_timing {} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set top_spef [input_file FLAT_TOP_SPEF]
  set slice_netlist [input_file FLAT_SLICE_NETLIST]
  set slice_spef [input_file FLAT_SLICE_SPEF]
  set sdc [input_file FLAT_SDC]
  set figures_file [setting FLAT_FIGURES]
  # Name the copies to annotate, all four unless a bad-input run leaves one out
  set annotated $::partitions
  if { [info exists ::env(FLAT_ANNOTATED_PARTITIONS)] } {
    set annotated $::env(FLAT_ANNOTATED_PARTITIONS)
  }
  puts "flat timing: $mode mode, $corner corner"

  # Read the corner's cell libraries and the SRAM views
  set process [dict get {slow SS fast FF} $corner]
  set nldm [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
  set libraries {}
  foreach group $groups {
    foreach vt {LVT RVT SLVT} {
      lappend libraries $nldm/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach memory $::memory_cells {
    lappend libraries $nldm/$memory.lib
  }
  foreach library $libraries {
    if { ![file readable $library] } {
      error "library $library is missing"
    }
    read_liberty $library
  }

  # Link the top with the partition as a module
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design wigtown_lsu -no_black_boxes
  foreach partition $::partitions {
    set instance [get_cells -quiet $partition]
    if { [llength $instance] != 1 || ![get_property $instance is_hierarchical] } {
      error "$partition is not linked as a module"
    }
    puts "linked $partition: [llength [get_cells $partition/*]] instances"
  }

  # Read the parasitics, the partition's once for each copy
  read_spef $top_spef
  foreach partition $annotated {
    read_spef -path $partition $slice_spef
  }

  # Check annotation
  # A driver without parasitics counts only when it has loads. Unloaded
  # outputs (spare SRAM bits, unused inputs) get no net in the extraction.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set missing {}
  set partial {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found [0-9]+ partially} $line] } {
      set section partial
    } elseif { [regexp {^Found [0-9]+ unannotated} $line] } {
      set section missing
    } elseif { [regexp {^\s+(\S+)$} $line -> name] && $section ne "" } {
      set pin [get_pins -quiet $name]
      if { ![llength $pin] } {
        set pin [get_ports -quiet $name]
      }
      if { ![llength $pin] } {
        error "annotation report names $name, which is no pin or port"
      }
      if { $section eq "partial" } {
        lappend partial $name
      } elseif { [has_loads $pin] } {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
  }
  puts "parasitics: [llength $missing] loaded drivers without, [llength $partial] in part, $unloaded unloaded drivers without"
  set level_names {}
  foreach name [concat $missing $partial] {
    dict lappend level_names [level_of $name] $name
  }
  foreach level [concat top $::partitions] {
    set names [expr { [dict exists $level_names $level] ? [dict get $level_names $level] : {} }]
    puts "  $level: [llength $names] loaded drivers without or in part"
    foreach name [lrange $names 0 9] {
      puts "    $name"
    }
  }
  if { [llength $missing] || [llength $partial] } {
    fail "parasitics: [llength $missing] loaded drivers have none and [llength $partial] have them in part"
  }

  # Read the mode's constraints with the built tree
  set ::clock_tree_built 1
  source $sdc

  # Report slack
  set figures [dict create mode $mode corner $corner]
  foreach {side label} {max setup min hold} {
    set worst [reported_number [list report_worst_slack -$side -digits 2]]
    set total [reported_number [list report_tns -$side -digits 2]]
    puts [format "%-5s worst slack %10.2f ps, total negative %12.2f ps" $label $worst $total]
    dict set figures ${label}_wns_ps $worst
    dict set figures ${label}_tns_ps $total
    if { $worst < 0 } {
      fail "$label slack $worst ps"
    }
  }

  # Report paths across a partition boundary
  set boundary [get_pins [lmap partition $::partitions { string cat $partition /* }]]
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -through $boundary -path_delay $side -sort_by_slack -group_path_count 1]
    if { [llength $paths] } {
      dict set figures boundary_${label}_slack_ps [format %.2f [get_property [lindex $paths 0] slack]]
    } else {
      dict set figures boundary_${label}_slack_ps none
    }
    puts "\nWorst $label paths across a partition boundary"
    report_checks -through $boundary -path_delay $side -sort_by_slack -group_path_count 5 -format end
    report_checks -through $boundary -path_delay $side -sort_by_slack -group_path_count 1 -fields {input_pin} -digits 2
  }

  # Measure clock arrival at every register of clk
  # Arrivals are those of the rising edge on the late side, derates included,
  # counted from the clk port.
  # SRAM clock pins are listed apart and not held to the tree's limits.
  set source [get_property [get_ports clk] arrival_max_rise]
  puts [format "\nClock clk arrives at its port at %.2f ps" $source]
  set registers {}
  set memories {}
  set unreached {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set arrival [expr { $arrival - $source }]
    }
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
      lappend unreached [get_full_name $pin]
    } elseif { $cell in $::memory_cells } {
      lappend memories [get_full_name $pin] $arrival
    } else {
      lappend registers [get_full_name $pin] $arrival
    }
  }
  set unclocked [expr {[llength [all_registers -clock_pins -edge_triggered]] \
    - [llength [all_registers -clock {clk ring_clk} -clock_pins -edge_triggered]]}]
  if { ![dict size $registers] } {
    error "clk reaches no register"
  }

  puts "\nClock clk at register clock pins"
  set level_times {}
  dict for {pin time} $registers {
    dict lappend level_times [level_of $pin] $time
  }
  foreach partition $::partitions {
    set arrival [expr { [get_property [get_pins $partition/clk] arrival_max_rise] - $source }]
    puts [format "  %-12s clock pin at %8.2f ps" $partition $arrival]
    dict set figures clock_pin_${partition}_ps [format %.2f $arrival]
  }
  foreach level [concat top $::partitions] {
    set times [expr { [dict exists $level_times $level] ? [dict get $level_times $level] : {} }]
    if { [llength $times] } {
      puts [format "  %-12s %6d registers, %8.2f to %8.2f ps" $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
      puts [format "  %-12s %6d registers" $level 0]
    }
  }
  set times [dict values $registers]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set skew [expr { $latest - $earliest }]
  set ranked [lsort -real -stride 2 -index 1 $registers]
  puts [format "  all          %6d registers, %8.2f to %8.2f ps, mean %.2f ps, skew %.2f ps" \
    [llength $times] $earliest $latest $mean $skew]
  puts "  earliest [lindex $ranked 0], latest [lindex $ranked end-1]"
  dict set figures clock_port_arrival_ps [format %.2f $source]
  dict set figures clock_registers [llength $times]
  dict set figures clock_insertion_max_ps [format %.2f $latest]
  dict set figures clock_insertion_min_ps [format %.2f $earliest]
  dict set figures clock_insertion_mean_ps [format %.2f $mean]
  dict set figures clock_skew_ps [format %.2f $skew]
  if { $latest > $::insertion_limit } {
    fail [format "clock insertion %.2f ps over %.0f ps" $latest $::insertion_limit]
  }
  if { $skew > $::skew_limit } {
    fail [format "clock skew %.2f ps over %.0f ps" $skew $::skew_limit]
  }

  puts "\nClock clk at SRAM clock pins"
  foreach {pin time} [lsort -real -stride 2 -index 1 $memories] {
    puts [format "  %-60s %8.2f ps, %+8.2f from the registers' mean" $pin $time [expr { $time - $mean }]]
  }
  dict set figures sram_clock_pins [expr { [llength $memories] / 2 }]
  if { [llength $memories] } {
    set sram_times [dict values $memories]
    dict set figures sram_insertion_max_ps [format %.2f [tcl::mathfunc::max {*}$sram_times]]
    dict set figures sram_insertion_min_ps [format %.2f [tcl::mathfunc::min {*}$sram_times]]
  }

  puts "\nRegister clock pins that clk reaches with no arrival: [llength $unreached]"
  foreach pin [lrange $unreached 0 9] {
    puts "  $pin"
  }
  puts "Register clock pins that no clock reaches: $unclocked"
  dict set figures clock_pins_unreached [llength $unreached]
  dict set figures clock_pins_unclocked $unclocked
  if { [llength $unreached] || $unclocked } {
    fail "[llength $unreached] register clock pins without an arrival of clk, $unclocked without a clock"
  }

  # Write the figures
  dict set figures unannotated_loaded_drivers [llength $missing]
  dict set figures partially_annotated_drivers [llength $partial]
  dict set figures unannotated_unloaded_drivers $unloaded
  dict set figures failures [llength $::failures]
  set channel [open $figures_file w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  puts $channel "verdict [expr { [llength $::failures] ? "FAIL" : "PASS" }]"
  close $channel
}

# Turn any error into a failed run
if { [catch flat_timing message] } {
  fail "error: $message"
  if { [info exists ::env(FLAT_FIGURES)] } {
    set channel [open $::env(FLAT_FIGURES) w]
    puts $channel "error [string map {"\n" " "} $message]"
    puts $channel "verdict FAIL"
    close $channel
  }
}

if { [llength $failures] } {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
