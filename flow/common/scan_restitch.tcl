# Scan chain order by clock leaf

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set first_stage_patterns [expr { [info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : {} }]

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  return [expr { $net == "NULL" ? "" : [$net getName] }]
}

# Return the scan input that a net reaches through buffers, and the buffers
# on the way, or an empty list at the end of a chain
proc next_scan_input { net } {
  set frontier [list [list $net {}]]
  for { set depth 0 } { $depth < 8 && [llength $frontier] } { incr depth } {
    set next {}
    foreach item $frontier {
      lassign $item current buffers
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" && [is_scan_flop [[$inst getMaster] getName]] } {
          return [list $iterm $buffers]
        }
        if { [is_buffer $inst] } {
          set output [output_of $inst]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            lappend next [list [$output getNet] [concat $buffers [list $inst]]]
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# Take each chain's clock from the report of the stitch
set clocks {}
set stitched [open $::env(REPORTS_DIR)/scan_chains.rpt]
foreach line [split [read $stitched] "\n"] {
  if { [regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> index clock] } {
    dict set clocks $index $clock
  }
}
close $stitched

# Walk each chain from its scan_in port and collect its flops in order
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] == "NULL" } {
    continue
  }
  set found [next_scan_input [$bterm getNet]]
  if { ![llength $found] } {
    continue
  }
  lassign $found si buffers
  set head [$si getNet]
  set flops {}
  set hop_buffers {}
  while { [llength $found] } {
    lassign $found si buffers
    if { [llength $flops] } {
      set hop_buffers [concat $hop_buffers $buffers]
    }
    set inst [$si getInst]
    lappend flops $inst
    if { [llength $flops] > 100000 } {
      utl::error FLW 781 "scan restitch: chain $index does not end"
    }
    set found [next_scan_input [[$inst findITerm QN] getNet]]
  }

  # Find what the last flop drives towards scan_out, through port buffers
  if { ![dict exists $clocks $index] } {
    utl::error FLW 785 "scan restitch: the stitch report has no chain $index"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set sink $scan_out
  set sink_is_port 1
  set net [$scan_out getNet]
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  # Walk back only through nets that lead to scan_out alone: a buffer whose
  # net also feeds logic stays with the old last flop's loads
  while { $net != "NULL" && [$net getId] != [$last_net getId] } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      utl::error FLW 782 "scan restitch: scan_out\[$index\] is not driven from the chain's last flop through buffers"
    }
    if { $loads + [llength [$net getBTerms]] > 1 } {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set sink_is_port 0
    set net [$sink getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 783 "scan restitch: scan_out\[$index\] does not reach the chain's last flop"
  }
  dict set chains $index [list $head $flops $hop_buffers $sink $sink_is_port]
}
if { ![dict size $chains] } {
  utl::error FLW 784 "scan restitch: no chain found"
}

# Order each chain leaf by leaf
# Hops between two leaves carry the unshared part of both clock paths with
# its derates, and needed hold cells; hops within a leaf need almost none.
# Leaves follow each other nearest first from the chain's start, and so do
# the flops inside a leaf.
set report_lines [list [format "%-6s %-10s %7s  %-s" chain clock flops "first flop, last flop"]]
set crossings_before 0
set crossings_after 0
set removed 0
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] head flops hop_buffers sink sink_is_port
  set leaves {}
  set previous ""
  foreach inst $flops {
    set leaf [leaf_of $inst]
    if { $previous != "" && $leaf != $previous } {
      incr crossings_before
    }
    set previous $leaf
    dict lappend leaves $leaf $inst
  }

  set position [centre_of [lindex $flops 0]]
  set order {}
  set remaining [dict keys $leaves]
  while { [llength $remaining] } {
    set best ""
    set best_distance ""
    foreach leaf $remaining {
      foreach inst [dict get $leaves $leaf] {
        set span [distance $position [centre_of $inst]]
        if { $best_distance == "" || $span < $best_distance } {
          set best $leaf
          set best_distance $span
        }
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set members [dict get $leaves $best]
    while { [llength $members] } {
      set nearest 0
      set nearest_distance ""
      for { set member 0 } { $member < [llength $members] } { incr member } {
        set span [distance $position [centre_of [lindex $members $member]]]
        if { $nearest_distance == "" || $span < $nearest_distance } {
          set nearest $member
          set nearest_distance $span
        }
      }
      set inst [lindex $members $nearest]
      lappend order $inst
      set position [centre_of $inst]
      set members [lreplace $members $nearest $nearest]
    }
  }

  # Keep a synchronizer's first stage off the end of the chain
  set tail [expr { [llength $order] - 1 }]
  if { [is_first_stage [lindex $order $tail] $first_stage_patterns] } {
    set swap $tail
    while { $swap > 0 && [is_first_stage [lindex $order $swap] $first_stage_patterns] } {
      incr swap -1
    }
    set keep [lindex $order $swap]
    lset order $swap [lindex $order $tail]
    lset order $tail $keep
  }

  # Disconnect the old hops and the buffers left on them
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  foreach buffer [lreverse $hop_buffers] {
    set output [output_of $buffer]
    set net [$output getNet]
    if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # Connect the new order, and the last flop to what leads to scan_out
  [[lindex $order 0] findITerm SI] connect $head
  for { set position_index 1 } { $position_index < [llength $order] } { incr position_index } {
    set driver [[lindex $order [expr { $position_index - 1 }]] findITerm QN]
    [[lindex $order $position_index] findITerm SI] connect [$driver getNet]
  }
  # The port buffer that leads to scan_out is held, so release it to move its input
  set last_net [[[lindex $order end] findITerm QN] getNet]
  set held_buffer "NULL"
  if { !$sink_is_port && [[$sink getInst] isDoNotTouch] } {
    set held_buffer [$sink getInst]
    $held_buffer setDoNotTouch 0
  }
  $sink disconnect
  $sink connect $last_net
  if { $held_buffer != "NULL" } {
    $held_buffer setDoNotTouch 1
  }

  # Name the chain's last net after its port where the port sits on it
  set port_name "scan_out\[$index\]"
  if { $sink_is_port && [$last_net getName] != $port_name } {
    set namesake [$block findNet $port_name]
    if { $namesake != "NULL" } {
      $namesake rename "scan_hop_$index"
    }
    $last_net rename $port_name
  }

  set previous ""
  foreach inst $order {
    set leaf [leaf_of $inst]
    if { $previous != "" && $leaf != $previous } {
      incr crossings_after
    }
    set previous $leaf
  }
  lappend report_lines [format "%-6d %-10s %7d  %s, %s" $index [dict get $clocks $index] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Write the chains in the stitch report's form, beside it
set report [open $::env(REPORTS_DIR)/scan_chains_leaf.rpt w]
puts $report [join $report_lines "\n"]
close $report
puts "Scan restitch: [dict size $chains] chains, hops across clock leaves $crossings_before before, $crossings_after after;\
  $removed buffers taken off old hops"
