# Scan chain stitching by location

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# Chains of each clock domain, as "clock:first-last" or "clock:index" words
# SCAN_FIRST_STAGES names the synchronizers' first flops, which may not end a
# chain, since the scan output would then read a flop that can go metastable.
set chain_plan $::env(SCAN_CHAINS)
set first_stage_patterns [expr { [info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : {} }]
set chain_limit 800

proc um_of { dbu } {
  return [expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# Return the clock port that drives a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "ICG*" $master_name] } {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] } {
          lappend inputs $candidate
        }
      }
      if { [llength $inputs] != 1 } {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# Return the centre of a port's pin in um
proc port_centre { bterm } {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    utl::error FLW 711 "scan stitch: port [$bterm getName] has no pin"
  }
  set box [[lindex $bpins 0] getBBox]
  return [list [um_of [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um_of [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [um_of [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um_of [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Collect the scan flops of each clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port == "" } {
    utl::error FLW 712 "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}

# Check the plan against the domains found
set planned_ports {}
foreach word $chain_plan {
  if { ![regexp {^(\w+):(\d+)(?:-(\d+))?$} $word -> port first last] } {
    utl::error FLW 713 "scan stitch: '$word' in SCAN_CHAINS is neither clock:first-last nor clock:index"
  }
  lappend planned_ports $port
}
foreach port [dict keys $domains] {
  if { [lsearch -exact $planned_ports $port] < 0 } {
    utl::error FLW 714 "scan stitch: [llength [dict get $domains $port]] flops on $port, which SCAN_CHAINS does not name"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %-s" chain clock flops "first flop, last flop"]
set net_count 0

foreach word $chain_plan {
  regexp {^(\w+):(\d+)(?:-(\d+))?$} $word -> port first last
  if { $last == "" } {
    set last $first
  }
  if { ![dict exists $domains $port] } {
    utl::error FLW 715 "scan stitch: SCAN_CHAINS names $port, which clocks no scan flop"
  }
  set flops [dict get $domains $port]
  set chains [expr { $last - $first + 1 }]
  if { [llength $flops] > $chains * $chain_limit } {
    utl::error FLW 716 "scan stitch: [llength $flops] flops on $port need more than $chains chains of $chain_limit"
  }

  # Order the chains' ports along the edge they lie on
  set ports {}
  for { set index $first } { $index <= $last } { incr index } {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 717 "scan stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    lappend ports [list $index {*}[port_centre $scan_in]]
  }
  set ports [lsort -real -index 1 $ports]

  # Cut the domain into strips of equal flop count, west to east
  set sorted {}
  foreach inst $flops {
    lappend sorted [list $inst {*}[inst_centre $inst]]
  }
  set sorted [lsort -real -index 1 $sorted]
  set total [llength $sorted]

  for { set strip 0 } { $strip < $chains } { incr strip } {
    set begin [expr { ($strip * $total) / $chains }]
    set end [expr { (($strip + 1) * $total) / $chains - 1 }]
    set members [lrange $sorted $begin $end]
    lassign [lindex $ports $strip] index port_x port_y

    # Go out along the west half of the strip and back along the east half,
    # so that both ends lie near the ports
    set half [expr { [llength $members] / 2 }]
    set west [lrange $members 0 [expr { $half - 1 }]]
    set east [lrange $members $half end]
    set order {}
    foreach item $west {
      lappend order [list [lindex $item 0] [expr { abs([lindex $item 2] - $port_y) }]]
    }
    set order [lsort -real -index 1 $order]
    set back {}
    foreach item $east {
      lappend back [list [lindex $item 0] [expr { abs([lindex $item 2] - $port_y) }]]
    }
    set chain {}
    foreach item $order {
      lappend chain [lindex $item 0]
    }
    foreach item [lsort -real -decreasing -index 1 $back] {
      lappend chain [lindex $item 0]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set tail [expr { [llength $chain] - 1 }]
    if { [is_first_stage [lindex $chain $tail] $first_stage_patterns] } {
      set swap $tail
      while { $swap > 0 && [is_first_stage [lindex $chain $swap] $first_stage_patterns] } {
        incr swap -1
      }
      if { $swap == 0 && [is_first_stage [lindex $chain 0] $first_stage_patterns] } {
        utl::error FLW 718 "scan stitch: chain $index holds only synchronizer first stages"
      }
      set keep [lindex $chain $swap]
      lset chain $swap [lindex $chain $tail]
      lset chain $tail $keep
    }

    # Connect scan_in to the first flop, each QN to the next SI, the last QN to scan_out
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        utl::error FLW 719 "scan stitch: [$inst getName] has its scan input connected already"
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_net_${index}_$net_count"]
        incr net_count
        $qn connect $previous
      }
    }

    # Free scan_out from its tie cell
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if { $old != "NULL" } {
      $scan_out disconnect
      if { [llength [$old getBTerms]] == 0 } {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend ties [$iterm getInst]
          } else {
            incr loads
          }
        }
        if { $loads == 0 } {
          foreach tie $ties {
            if { [string match "TIE*" [[$tie getMaster] getName]] } {
              odb::dbInst_destroy $tie
            }
          }
          odb::dbNet_destroy $old
        }
      }
    }
    $scan_out connect $previous

    # Name the chain's last net after its port, as netlists and parasitics
    # name a port's net
    set port_name [$scan_out getName]
    set namesake [$block findNet $port_name]
    if { $namesake != "NULL" && [$namesake getId] != [$previous getId] } {
      $namesake rename "scan_tie_$index"
    }
    if { [$previous getName] != $port_name } {
      $previous rename $port_name
    }

    puts $report [format "%-6d %-10s %7d  %s, %s" $index $port [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report

puts "Scan stitch: chains written to $::env(REPORTS_DIR)/scan_chains.rpt"
