# Address-slice partition, functional mode

# Core clock
set core_period 943
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the staging SRAMs by 10% each way, since their Liberty view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Keep the scan test muxes on their functional inputs
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Boundary budget
# Every partition port meets a spine register. Of the 915 ps that a boundary
# path has after uncertainty, 500 go to the spine, 335 to the partition, 50 to
# skew between the two port registers and 30 to derate on unshared clock
# branches. The partition sees neither the skew nor that derate, so both are
# charged to the outside delay, which leaves the partition exactly its 335 ps.
set spine_share 500
set boundary_skew 50
set branch_derate 30
set outside [expr {$spine_share + $boundary_skew + $branch_derate}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine to partition: lanes, descriptor, configuration, tag pop, staging reads, reset, test
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

# Partition to spine: tags, staged data, scan
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
