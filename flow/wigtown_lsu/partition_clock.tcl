# Partition clock delay
#
# The tree balances each partition's clock pin against the latency that the
# partition's timing view gives for its registers, but on the routed layout
# the top's registers that exchange data with a partition came out later
# than the partition's own port registers: on the layout of commit a913fee,
# at the slow corner, 540.1 ps mean arrival at the top's boundary registers
# against 509.5 ps at the partitions' port registers (flat timing), which
# put the boundary clock difference at 58.9 ps against the 50 ps that the
# partition's port budgets assume. The tree already left 18 ps of it after
# its own build, on placement estimates, and routing added the rest.
#
# Each partition clock pin hangs, two to a leaf, on a leaf of its own
# column. This hook puts a chain of plain buffers, of a kind that the tree
# uses, in front of each partition's clock pin, in the band's edge row by the
# pin, long enough to delay the pin by PARTITION_CLOCK_DELAY ps at the slow
# corner (the buffer nearest the aim), so that both sides of each boundary
# come within the limit at every corner: such buffers scale across corners
# as the tree's own do. It runs before the tree's repairs, which then time
# the boundary paths on the delayed pins.

source [file join $::env(LAYOUT_DIR) common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set aim $::env(PARTITION_CLOCK_DELAY)
set master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]
if { $master == "NULL" } {
  utl::error FLW 781 "partition clock: no cell $::env(PARTITION_CLOCK_BUFFER)"
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lsu_slice" } {
    lappend partitions [$inst getName]
  }
}

# Return the latest arrival, in ps, at a pin, on placement estimates
proc pin_arrival { name } {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 782 "partition clock: no arrival at $name"
  }
  return [expr { $arrival * 1.0 }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Grow each chain one buffer at a time by its pin, until the next buffer
# would overshoot the aim by more than the chain falls short of it
set die_middle [expr { ([lindex [box_of [$block getDieArea]] 1] + [lindex [box_of [$block getDieArea]] 3]) / 2.0 }]
set index 0
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 783 "partition clock: $name/clk is on no net"
  }
  lassign [box_of [$iterm getBBox]] left bottom right top
  set x [expr { round(($left + $right) / 2.0 * $dbu) }]
  set y [expr { round((($bottom + $top) / 2.0 + ($bottom > $die_middle ? -2.5 : 2.5)) * $dbu) }]
  set start [pin_arrival $name/clk]
  set last_added 0.0
  set tail $net
  set chain {}
  while { 1 } {
    set buffer [odb::dbInst_create $block $master "partition_clock_buffer_$index"]
    set chained [odb::dbNet_create $block "partition_clock_net_$index"]
    incr index
    $chained setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $chained
    $iterm disconnect
    $iterm connect $chained
    global_connect
    lappend chain $buffer $chained
    set tail $chained
    estimate_parasitics -placement
    set added [expr { [pin_arrival $name/clk] - $start }]
    if { $added >= $aim } {
      # Take the last buffer off again if that leaves the chain nearer the aim
      if { $aim - $last_added < $added - $aim } {
        lassign [lrange $chain end-1 end] buffer chained
        set previous_net [expr { [llength $chain] > 2 ? [lindex $chain end-2] : $net }]
        $iterm disconnect
        $iterm connect $previous_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $chained
        set chain [lrange $chain 0 end-2]
        estimate_parasitics -placement
        set added [expr { [pin_arrival $name/clk] - $start }]
      }
      break
    }
    if { [llength $chain] >= 20 } {
      utl::error FLW 785 "partition clock: 10 buffers add only [format %.1f $added] ps at $name/clk"
    }
    set last_added $added
  }
  foreach {buffer chained} $chain {
    $buffer setDoNotTouch 1
    $chained setDoNotTouch 1
  }
  puts [format "Partition clock: %s/clk %d x %s, %.1f -> %.1f ps (+%.1f, aim %.1f)" $name \
    [expr { [llength $chain] / 2 }] [$master getName] $start [pin_arrival $name/clk] $added $aim]
}
