# Hold delay cells by class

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

proc instance_of { pin_name } {
  return [string range $pin_name 0 [string last / $pin_name]-1]
}

# Give the clock arrival at an instance's clock pin, from the clk port
proc clock_arrival { instance } {
  if { ![dict exists $::arrivals $instance] } {
    set time ""
    foreach pin [get_pins -quiet $instance/*] {
      if { [get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] } {
        set time [expr { [get_property $pin arrival_max_rise] - $::source }]
        break
      }
    }
    dict set ::arrivals $instance $time
  }
  return [dict get $::arrivals $instance]
}

# Name the clock buffer that drives an instance's clock pin
proc clock_leaf { instance } {
  set block [ord::get_db_block]
  set odb_instance [$block findInst $instance]
  if { $odb_instance eq "NULL" } {
    return ""
  }
  foreach iterm [$odb_instance getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal] } {
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" } {
        return [[$driver getInst] getName]
      }
    }
  }
  return ""
}

proc hold_cells {} {
  set odb [input_file HOLD_CELLS_ODB]
  set spef [input_file HOLD_CELLS_SPEF]
  set sdc [input_file HOLD_CELLS_SDC]
  set corner [setting HOLD_CELLS_CORNER]
  set figures_file [setting HOLD_CELLS_FIGURES]
  set blocks {}
  set views {}
  if { [info exists ::env(HOLD_CELLS_BLOCKS)] } {
    set blocks $::env(HOLD_CELLS_BLOCKS)
  }
  if { [info exists ::env(HOLD_CELLS_VIEWS)] } {
    set views $::env(HOLD_CELLS_VIEWS)
  }
  puts "hold cells: $odb, $corner corner"

  # Read the corner's cell libraries, the SRAM views and the partition's view
  set process [dict get {slow SS fast FF} $corner]
  set nldm [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  set libraries {}
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    foreach vt {LVT RVT SLVT} {
      lappend libraries $nldm/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach memory {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    lappend libraries $nldm/$memory.lib
  }
  foreach library [concat $libraries $views] {
    if { ![file readable $library] } {
      error "library $library is missing"
    }
    read_liberty $library
  }

  # Read the database, its parasitics and the functional constraints
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  source $sdc
  set ::source [get_property [get_ports clk] arrival_max_rise]
  set ::arrivals {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the cells that hold repair added
  # Hold repair names every cell it adds hold<number> and takes a buffer or
  # one of the kit's HB delay cells. Other steps use HB cells too (rebuffer,
  # port_buffer, load_slew), and those are counted apart.
  set holds {}
  set misnamed {}
  set delay_cells {}
  set cells 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
      continue
    }
    incr cells
    set name [$instance getName]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set is_buffer [get_property [get_lib_cells -quiet */[$master getName]] is_buffer]
    if { [regexp {^hold[0-9]+$} $name] } {
      if { $is_buffer != 1 } {
        lappend misnamed "$name ([$master getName])"
      }
      dict set holds $name $area
    } elseif { [string match HB* [$master getName]] } {
      regsub {[0-9_]+$} $name {} prefix
      dict incr delay_cells $prefix
    }
  }
  set registers [llength [all_registers -edge_triggered -cells]]
  puts "[dict size $holds] hold cells of $cells cells ([format %.1f [expr { 100.0 * [dict size $holds] / $cells }]]%), for $registers registers"
  if { [llength $misnamed] } {
    fail "[llength $misnamed] cells named as hold cells are no buffers: [lrange $misnamed 0 4]"
  }
  dict for {prefix count} $delay_cells {
    puts "  delay cells of other steps: $count named $prefix*"
  }

  # Find what each hold cell serves
  # A path that starts at a clock-source port is no port path, since the
  # clocks are propagated.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_ports [get_full_name $port]
    }
  }
  set classes {port boundary scan internal}
  set served {}
  set unserved {}
  set scan_hops {}
  set port_groups {}
  set overlap {}
  set examples {}
  set spare {}
  set sram_cells {}
  set margin [setting HOLD_CELLS_MARGIN]
  dict for {name area} $holds {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set touches {}
    set all_scan 1
    set ends 0
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      set end_name [get_full_name $end]
      if { [get_property $end direction] eq "output" && ![get_property $end is_port] } {
        continue
      }
      incr ends
      if { [get_property $end is_port] } {
        dict set touches port 1
        set all_scan [expr { $all_scan && [string match scan_out* $end_name] }]
        continue
      }
      set instance [instance_of $end_name]
      set master [get_property [get_cells $instance] ref_name]
      set pin [get_name $end]
      if { $master in $blocks } {
        dict set touches boundary 1
        set all_scan [expr { $all_scan && [string match scan_in* $pin] }]
      } elseif { [get_property [get_lib_cells -quiet */$master] is_memory] == 1 } {
        dict set touches sram 1
        set all_scan 0
      } elseif { $pin eq "SI" } {
        dict lappend scan_hops $end_name $name
      } else {
        set all_scan 0
      }
    }
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if { [get_property $start is_port] } {
        if { $start_name ni $clock_ports } {
          dict set touches port 1
          regsub {\[[0-9]+\]$} $start_name {} group
          dict set port_groups $name $group
        }
      } elseif { [get_property [get_cells [instance_of $start_name]] ref_name] in $blocks } {
        dict set touches boundary 1
      }
    }
    if { !$ends } {
      lappend unserved $name
      continue
    }
    if { [dict exists $touches sram] } {
      dict unset touches sram
      set sram 1
    } else {
      set sram 0
    }
    dict incr overlap [lsort [dict keys $touches]]
    if { $all_scan } {
      set class scan
    } elseif { [dict exists $touches port] } {
      set class port
    } elseif { [dict exists $touches boundary] } {
      set class boundary
    } else {
      set class internal
    }
    dict lappend served $class $name
    dict incr sram_cells $class $sram
    set slack [get_property $output slack_min]
    set delay [expr { [get_property $output arrival_min_rise] - [get_property $input arrival_min_rise] }]
    if { [string is double -strict $slack] && $slack - $delay >= $margin } {
      dict incr spare $class
    }
    if { [llength [dict get $served $class]] <= 3 } {
      dict lappend examples $class "$name: [get_full_name [lindex [get_fanin -to $input -startpoints_only -flat] 0]] to $end_name"
    }
  }
  if { [llength $unserved] } {
    fail "hold cells that reach no endpoint: [llength $unserved] ([lrange $unserved 0 4])"
  }

  # Report each class
  # A cell whose every endpoint is a scan input is a scan hop's. Any other is
  # counted in the first class whose paths it lies on: a top port, a
  # partition pin, then internal.
  set figures [dict create odb $odb corner $corner cells $cells registers $registers hold_cells [dict size $holds]]
  set total_area 0.0
  puts "\nHold cells by class"
  puts [format "  %-9s %7s %10s %7s %7s" class cells "area um2" spare "to SRAM"]
  set counted 0
  foreach class $classes {
    set names [expr { [dict exists $served $class] ? [dict get $served $class] : {} }]
    set area 0.0
    foreach name $names {
      set area [expr { $area + [dict get $holds $name] }]
    }
    set total_area [expr { $total_area + $area }]
    incr counted [llength $names]
    set spare_cells [expr { [dict exists $spare $class] ? [dict get $spare $class] : 0 }]
    set to_sram [expr { [dict exists $sram_cells $class] ? [dict get $sram_cells $class] : 0 }]
    puts [format "  %-9s %7d %10.2f %7d %7d" $class [llength $names] $area $spare_cells $to_sram]
    if { [dict exists $examples $class] } {
      foreach example [dict get $examples $class] {
        puts "              $example"
      }
    }
    dict set figures ${class}_cells [llength $names]
    dict set figures ${class}_area_um2 [format %.2f $area]
    dict set figures ${class}_spare_cells $spare_cells
  }
  puts [format "  %-9s %7d %10.2f %7d" all $counted $total_area [tcl::mathop::+ 0 {*}[dict values $spare]]]
  puts "  A spare cell leaves at least $margin ps of hold slack through it at this corner without its own delay."
  puts "  A cell to an SRAM reaches at least one SRAM pin."
  dict set figures hold_area_um2 [format %.2f $total_area]
  if { $counted + [llength $unserved] != [dict size $holds] } {
    fail "classes hold $counted cells of [dict size $holds]"
  }

  puts "\nPaths that the hold cells lie on, by the classes that they touch"
  dict for {touched count} $overlap {
    puts [format "  %-24s %7d" [expr { [llength $touched] ? [join $touched " and "] : "internal" }] $count]
  }

  puts "\nPort cells by port group"
  set group_counts {}
  foreach name [expr { [dict exists $served port] ? [dict get $served port] : {} }] {
    dict incr group_counts [expr { [dict exists $port_groups $name] ? [dict get $port_groups $name] : "outputs only" }]
  }
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $group_counts] {
    puts [format "  %-20s %7d" $group $count]
  }

  # Compare the clocks of the two flip-flops of every scan hop
  # Hops are taken from every SI pin, with or without hold cells, to see
  # whether the stitch order crosses clock leaves.
  puts "\nScan hops"
  set hop_rows {}
  foreach scan_in [get_pins -hierarchical */SI] {
    set capture [instance_of [get_full_name $scan_in]]
    set launches {}
    foreach start [get_fanin -to $scan_in -startpoints_only -flat] {
      if { ![get_property $start is_port] } {
        lappend launches [instance_of [get_full_name $start]]
      }
    }
    if { [llength $launches] != 1 } {
      continue
    }
    set launch [lindex $launches 0]
    set capture_time [clock_arrival $capture]
    set launch_time [clock_arrival $launch]
    if { $capture_time eq "" || $launch_time eq "" } {
      continue
    }
    set cells [expr { [dict exists $scan_hops [get_full_name $scan_in]] ? [llength [dict get $scan_hops [get_full_name $scan_in]]] : 0 }]
    set crossing [expr { [clock_leaf $launch] ne [clock_leaf $capture] }]
    lappend hop_rows [list $cells $crossing [expr { $capture_time - $launch_time }]]
  }
  foreach {label test} {"with hold cells" {$cells > 0} "without" {$cells == 0}} {
    set rows [lmap row $hop_rows { lassign $row cells crossing late; expr { [expr $test] ? $row : [continue] } }]
    if { ![llength $rows] } {
      puts "  hops $label: 0"
      continue
    }
    set lates [lsort -real [lmap row $rows { lindex $row 2 }]]
    set later [llength [lmap late $lates { expr { $late > 0 ? $late : [continue] } }]]
    set crossings [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
    set cell_count [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]]
    puts [format "  hops %-16s %6d, %6d cross clock leaves, %6d cells" $label [llength $rows] $crossings $cell_count]
    puts [format "    capture clock later than launch in %d, by %.2f ps at the median, %.2f ps at most, %.2f ps at least" \
      $later [lindex $lates [expr { [llength $lates] / 2 }]] [lindex $lates end] [lindex $lates 0]]
    dict set figures "scan_hops_[string map {" " _} $label]" [llength $rows]
    dict set figures "scan_hops_[string map {" " _} $label]_crossing_leaves" $crossings
  }

  dict set figures failures [llength $::failures]
  set channel [open $figures_file w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  puts $channel "verdict [expr { [llength $::failures] ? "FAIL" : "PASS" }]"
  close $channel
}

# Turn any error into a failed run
if { [catch hold_cells message] } {
  fail "error: $message"
  if { [info exists ::env(HOLD_CELLS_FIGURES)] } {
    set channel [open $::env(HOLD_CELLS_FIGURES) w]
    puts $channel "error [string map {"\n" " "} $message]"
    puts $channel "verdict FAIL"
    close $channel
  }
}

if { [llength $failures] } {
  puts "HOLD CELLS FAIL"
  exit 1
}
puts "HOLD CELLS PASS"
