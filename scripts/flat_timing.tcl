# Flat timing across the hierarchy

set partitions {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
set insertion_limit 595.0
set skew_limit 100.0
set boundary_clock_limit 50.0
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

# Take a clock gate's arrival at its clock input as that of its enable
proc gate_arrival { instance source } {
  set cell [get_cells $instance]
  if { ![get_property [get_property $cell liberty_cell] is_clock_gate] } {
    return
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [llength [get_property $pin clocks]] } {
      set time [get_property $pin arrival_max_rise]
      if { [string is double -strict $time] && abs($time) < 1e9 } {
        dict set ::instance_arrival $instance [expr { $time - $source }]
        dict set ::gate_instances $instance 1
      }
    }
  }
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

  # List the worst endpoints of the whole design
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
    puts "\nWorst $label endpoints"
    foreach path [lrange $paths 0 9] {
      puts [format "  %9.2f ps  %s from %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    if { [llength $paths] } {
      report_checks -to [get_property [lindex $paths 0] endpoint] -path_delay $side -fields {input_pin} -digits 2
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

  # Compare the clock arrivals of the registers on the two sides of each boundary pin
  # A pin's paths run from every startpoint of its fan-in to every endpoint of
  # its fan-out, along the arcs that case analysis leaves enabled. The enable
  # of a clock gate is timed at the gate's own clock pin, so those paths are
  # measured but listed apart from the limit, which binds port registers.
  set ::instance_arrival {}
  set ::gate_instances {}
  dict for {pin time} [dict merge $registers $memories] {
    dict set ::instance_arrival [string range $pin 0 [string last / $pin]-1] $time
  }
  set others {}
  set pairs {}
  set gate_pairs {}
  set port_paths 0
  set level_pins {}
  set apart {}
  set boundary_pins [get_pins [lmap partition $::partitions { string cat $partition /* }]]
  foreach pin $boundary_pins {
    set name [get_full_name $pin]
    if { [llength [get_property $pin clocks]] } {
      dict lappend apart "clock" $name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
      dict lappend apart "constant or untimed" $name
      continue
    }

    # Sort its startpoints and endpoints into registers, clock gates and ports
    set sides {launch {} capture {} gate {} port_start 0 port_end 0}
    foreach {side objects} [list start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] \
        end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]] {
      foreach object $objects {
        set object_name [get_full_name $object]
        set instance [string range $object_name 0 [string last / $object_name]-1]
        if { [get_property $object is_port] } {
          dict incr sides port_$side
          continue
        }
        if { ![dict exists $::instance_arrival $instance] && $side eq "end" } {
          gate_arrival $instance $source
        }
        if { ![dict exists $::instance_arrival $instance] } {
          lappend others $object_name
        } elseif { $side eq "start" } {
          dict lappend sides launch $instance
        } elseif { [dict exists $::gate_instances $instance] } {
          dict lappend sides gate $instance
        } else {
          dict lappend sides capture $instance
        }
      }
    }
    set launches [dict get $sides launch]
    set captures [dict get $sides capture]
    set gates [dict get $sides gate]
    set port_starts [dict get $sides port_start]
    set port_ends [dict get $sides port_end]
    incr port_paths [expr { $port_starts * ([llength $captures] + [llength $gates] + $port_ends) \
      + [llength $launches] * $port_ends }]

    # Measure every pair of launch and capture
    foreach launch $launches {
      foreach capture [concat $captures $gates] {
        set difference [expr { [dict get $::instance_arrival $launch] - [dict get $::instance_arrival $capture] }]
        if { $capture in $gates } {
          dict set gate_pairs "$launch $capture" [list $name $difference]
        } else {
          dict set pairs "$launch $capture" [list $name $difference]
        }
      }
    }
    if { [llength $launches] && [llength $captures] } {
      dict incr level_pins "[level_of $name] [get_property $pin direction]"
    } elseif { [llength $launches] && [llength $gates] } {
      dict lappend apart "clock gate only" $name
    } elseif { $port_starts || $port_ends } {
      dict lappend apart "top port on one side" $name
    } elseif { ![llength $launches] } {
      dict lappend apart "no launch register" $name
    } else {
      dict lappend apart "no capture register" $name
    }
  }
  if { ![dict size $pairs] } {
    error "no register path crosses a partition boundary"
  }

  puts "\nClock arrival difference across a partition boundary, launch less capture"
  set sizes [lmap value [dict values $pairs] { expr { abs([lindex $value 1]) } }]
  set worst [tcl::mathfunc::max {*}$sizes]
  set mean [expr { [tcl::mathop::+ {*}$sizes] / [llength $sizes] }]
  set measured_pins [tcl::mathop::+ {*}[dict values $level_pins]]
  puts [format "  %d pins, %d register paths, largest %.2f ps, mean %.2f ps (magnitudes)" \
    $measured_pins [dict size $pairs] $worst $mean]
  foreach partition $::partitions {
    foreach direction {input output} {
      set key "$partition $direction"
      puts [format "  %-12s %-6s %5d pins" $partition $direction \
        [expr { [dict exists $level_pins $key] ? [dict get $level_pins $key] : 0 }]]
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {pair value} $pairs { list $pair [expr { abs([lindex $value 1]) }] }]]]
  foreach {pair size} [lrange $ranked 0 19] {
    lassign [dict get $pairs $pair] pin difference
    puts [format "  %+8.2f ps  %s to %s through %s" $difference {*}$pair $pin]
  }
  if { [dict size $gate_pairs] } {
    set gate_sizes [lmap value [dict values $gate_pairs] { expr { abs([lindex $value 1]) } }]
    puts [format "  %d paths end at a clock gate's enable, largest %.2f ps, not held to the limit" \
      [dict size $gate_pairs] [tcl::mathfunc::max {*}$gate_sizes]]
    dict for {pair value} $gate_pairs {
      puts [format "  %+8.2f ps  %s to %s through %s" [lindex $value 1] {*}$pair [lindex $value 0]]
    }
    dict set figures boundary_gate_clock_difference_ps [format %.2f [tcl::mathfunc::max {*}$gate_sizes]]
  }
  puts "  $port_paths paths have a top port on one side"
  set others [lsort -unique $others]
  puts "  [llength $others] startpoints or endpoints are no register, clock gate or port"
  foreach name [lrange $others 0 9] {
    puts "    $name"
  }
  set apart_count [tcl::mathop::+ 0 {*}[lmap names [dict values $apart] { llength $names }]]
  puts "Boundary pins without a register on each side: $apart_count"
  dict for {reason names} $apart {
    puts "  $reason: [llength $names]"
    foreach name $names {
      puts "    $name"
    }
  }
  if { $measured_pins + $apart_count != [llength $boundary_pins] } {
    error "$measured_pins pins measured and $apart_count apart, of [llength $boundary_pins] boundary pins"
  }
  dict set figures boundary_clock_pins $measured_pins
  dict set figures boundary_clock_paths [dict size $pairs]
  dict set figures boundary_clock_difference_ps [format %.2f $worst]
  dict set figures boundary_clock_difference_mean_ps [format %.2f $mean]
  dict set figures boundary_pins_apart $apart_count
  if { $worst > $::boundary_clock_limit } {
    fail [format "boundary clock difference %.2f ps over %.0f ps" $worst $::boundary_clock_limit]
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
