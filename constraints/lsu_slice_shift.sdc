# Address-slice partition, scan shift mode

# Core clock at the tester's shift rate
set core_period 10000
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

# Select the scan inputs and open every clock gate while shifting
set_case_analysis 1 [get_ports scan_en]
# Pass the reset pin straight through to the registers, as in scan test
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Boundary budget
# In shift mode only the chains move data across the boundary. The spine takes
# 40% of the shift period, as the top's own ports do in this mode.
set outside [expr {0.40 * $core_period}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine to partition: chain inputs, reset and the rest
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

# Partition to spine: chain outputs and the rest
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
