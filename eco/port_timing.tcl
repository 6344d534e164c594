# Port timing of a routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)

# Return the worst path slack in ps at the slow corner from or to the ports
proc worst_slack { side ports } {
  set paths [find_timing_paths -path_delay max -corner slow -$side $ports -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 911 "port timing: no timed path $side the ports"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set figures [open $::env(LAYOUT_REPORT) w]
puts $figures "database [file normalize $::env(LAYOUT_ODB)]"
puts $figures "constraints [file normalize $::env(LAYOUT_SDC)]"
foreach {group side pattern direction} {
  op from op_* input
  l1req to l1req_* output
  ret_out to ret_out* output
} {
  lassign [worst_slack $side [get_ports $pattern -filter "direction == $direction"]] slack start end
  puts $figures [format "%s_setup_slack_ps %.1f %s -> %s" $group $slack $start $end]
}

# Slew at each return output pin, where the corridor's wire ends
set worst 0.0
set worst_port ""
set over 0
set slews {}
foreach port [get_ports ret_out*] {
  set slew [get_property $port slew_max]
  lappend slews $slew
  if { $slew > $::env(LAYOUT_SLEW_LIMIT) } {
    incr over
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_port [get_full_name $port]
  }
}
set slews [lsort -real $slews]
puts $figures [format "ret_out_slew_ps %.1f %s" $worst $worst_port]
puts $figures [format "ret_out_slew_median_ps %.1f" [lindex $slews [expr { [llength $slews] / 2 }]]]
puts $figures "ret_out_over_slew_limit $over of [llength $slews] over $::env(LAYOUT_SLEW_LIMIT) ps"
close $figures
puts "Port timing: $::env(LAYOUT_REPORT)"
