name,figure,value
lsu_slice,bench_cycles,4736
lsu_slice,bench_first_request_latency,11
lsu_slice,bench_lanes_per_cycle,16
lsu_slice,bench_requests_per_cycle,1
lsu_slice,bench_store_bytes_per_cycle,32
lsu_slice,cell_area_um2,5298.75
lsu_slice,core_area_um2,14528
lsu_slice,die_area_um2,15064.6
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,4
lsu_slice,hold_slack_ns,0.005836
lsu_slice,period_ns,0.943
lsu_slice,power_mw,24.1168
lsu_slice,setup_slack_ns,0.034673
lsu_slice,synth_cells,24439
lsu_slice,timed_endpoints,35160
lsu_slice,wire_length_um,276203
