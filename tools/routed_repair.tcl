# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Time the built tree against the level's functional constraints
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Take the fillers out, so that repair finds room for its cells
remove_fillers

# Repair on extracted parasitics, routing each round's changes and keeping
# only rounds that gain
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Repair the slew of the scan enable and test mode trees on the routed wires
# Case analysis holds both ports constant in functional mode, so the rounds
# above leave their nets alone, while sign-off checks their slew in every
# mode. Time the ports as ordinary inputs with no path from them, so that
# only their slew and load count, then go back to the functional constraints.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_routed_timing -rounds 1 -skip_hold -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
read_sdc $::env(LAYOUT_FUNC_SDC)

# Mend what markers the rounds left, then fill the rows again
set left [finish_route]
puts "Routed repair: $left route markers left"
filler_placement $::env(FILL_CELLS)
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_route_repaired.odb
write_sdc $::env(RESULTS_DIR)/5_route_repaired.sdc
