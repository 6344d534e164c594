# Wigtown-LSU top, functional mode

# Clocks
set core_period 943
set ring_period 4000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% each way, since their Liberty views are typical only
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the reset paths, as in normal operation
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc port_budget {clock period share inputs outputs} {
    set outside [expr {$share * $period}]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $outside $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $outside $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Operand in, west
port_budget $core $core_period 0.40 [get_ports op_* -filter "direction == input"] [get_ports op_ready]

# L1 request and store data channels, east
port_budget $core $core_period 0.40 [get_ports {l1req_ready l1req_sd_ready}] [get_ports l1req_* -filter "direction == output"]

# Descriptor miss and fill, east
port_budget $core $core_period 0.45 [get_ports desc_* -filter "direction == input"] [get_ports desc_* -filter "direction == output"]

# Return bus, in from the east and out to the west
port_budget $core $core_period 0.45 [get_ports ret_in*] [get_ports ret_out*]

# Test: core chains and their controls
set ring_chain_in [get_ports {scan_in[19]}]
set ring_chain_out [get_ports {scan_out[19]}]
port_budget $core $core_period 0.40 [delete_from_list [get_ports {scan_en test_mode scan_in*}] $ring_chain_in] [delete_from_list [get_ports scan_out*] $ring_chain_out]

# Configuration ring, north, and the ring's own chain
port_budget $ring $ring_period 0.40 [concat [get_ports {ring_in* ring_id*}] $ring_chain_in] [concat [get_ports ring_out*] $ring_chain_out]

# Reset pins
# Bound the core reset pin to one core period. It is asynchronous and meets
# only the first flip-flop of its synchronizer, so the bound only keeps that
# wire short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Bound the ring reset pin to one ring period, for the same reason
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop hold from both reset pins, which has no meaning for an asynchronous edge
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# Bound every core-to-ring path to one core period. Each ends at the first
# stage of an lsu_sync (configuration request, parity_error, core_in_reset).
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound every ring-to-core path to one core period. Each ends at an lsu_sync
# (acknowledge, update wanted, core reset seen) or comes from the holding
# register, which the core loads only while the synchronized acknowledge is
# high, so its bits arrive together well before the acknowledge has passed
# two stages.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the two asynchronous clocks, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the two asynchronous clocks, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
