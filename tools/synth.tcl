# Synthesis of one level

# Read the settings from the command line (key=value words)
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "synth.tcl: '$word' is not key=value"
    }
    set setting($key) $value
}
foreach key {top files sdc out threads} {
    if {![info exists setting($key)]} {
        error "synth.tcl: $key=... is missing"
    }
}
foreach key {macros blackboxes parameters keep} {
    if {![info exists setting($key)]} {
        set setting($key) ""
    }
}
set top $setting(top)
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)
puts "synthesis: $top into $out, $setting(threads) threads"

# Read the slow corner, every threshold voltage, then the macros
set kit $::env(FLOW_HOME)/platforms/asap7
set corner SS
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one $group $vt $corner library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro $setting(macros) {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# Read the technology and cell views for the wire estimate
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $setting(macros) {
    read_lef $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# Bar the cells that layout or scan cannot take
# The weak xp and x1p cells are barred as the platform does. DFFHQx4 and the
# falling-edge, set-reset and latch cells have no scan twin, so every register
# maps to DFFHQN*, which layout swaps for SDFH*. Scan cells stay free of logic.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*]

# Keep every register of the RTL under its own name and value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set options [list -top $top]
foreach parameter $setting(parameters) {
    lappend options -parameter $parameter
}
foreach box $setting(blackboxes) {
    lappend options -blackbox $box
}
set source [open $setting(files)]
set files [split [string trim [read $source]]]
close $source
read_rtl {*}$options {*}$files

# Keep the named units as modules
# Only the counting by unit asks for this. Kept borders stop some optimisation
# across them, so the layout always takes the flat netlist.
if {[llength $setting(keep)]} {
    set_keep_hierarchy $setting(keep)
    puts "synthesis: units kept as modules: $setting(keep)"
}
link_design $top

# Keep the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
puts "synthesis: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the constraints, which source the sign-off command's SDC procedures
read_sdc -read_dir /opt/signoff $setting(sdc)

# Build
synthesize -stages $out/stages
write_netlist $out/$top.v

# Report area, counts and the worst paths at the slow corner
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 5 -digits 1 > $out/setup.txt
report_checks -path_count 400 -format end -digits 1 > $out/setup_ends.txt
report_wns -digits 1 > $out/wns.txt
report_tns -digits 1 >> $out/wns.txt

# Count cells without buffers and ties
set all [get_cells *]
set buffers [get_cells -filter {is_buffer == true} *]
set ties [get_cells -filter {ref_name =~ TIE*} *]
set macros [get_cells -filter {is_macro == true} *]
set counts [open $out/counts.txt w]
puts $counts "cells [llength $all]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "macros [llength $macros]"
puts $counts "logic [expr {[llength $all] - [llength $buffers] - [llength $ties]}]"
close $counts
puts "synthesis: [llength $all] cells, [llength $buffers] buffers, worst setup slack [worst_slack -max]"
