# Keep the late change's corridor clear of other nets
# Sourced by eco/wigtown_lsu_eco.tcl. A net that a round of routing with no
# global routing capacity in the corridor's bands still leads inside (a
# partition pin on the corridor's lower edge, reached down M7 along it) is
# held to the layers below M6 for its next route, where the corridor holds
# no track; only the way into a pin may leave them.
proc eco_keep_below_corridor { nets } {
  set names [lmap net $nets { regsub -all {([][])} [$net getName] {\\\1} }]
  set_net_routing -layers M2-M5 [get_nets $names]
  puts "ECO: [llength $names] nets held below M6: [lrange [lmap net $nets { $net getName }] 0 9]"
}
