name,figure,value
lsu_slice,bench_cycles,7970
lsu_slice,bench_first_request_latency,11
lsu_slice,bench_lanes_per_cycle,16
lsu_slice,bench_new_line_rg8_beats_per_cycle,1
lsu_slice,bench_new_line_rg8_requests_per_cycle,1
lsu_slice,bench_new_line_rg8_store_bytes_per_cycle,32
lsu_slice,bench_new_line_rgba8_beats_per_cycle,0.5
lsu_slice,bench_new_line_rgba8_requests_per_cycle,0.5
lsu_slice,bench_new_line_rgba8_store_bytes_per_cycle,32
lsu_slice,bench_requests_per_cycle,1
lsu_slice,bench_store_bytes_per_cycle,32
lsu_slice,cell_area_um2,5230.37
lsu_slice,core_area_um2,14528
lsu_slice,die_area_um2,15064.6
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,4
lsu_slice,hold_slack_ns,0.009254
lsu_slice,period_ns,0.943
lsu_slice,power_mw,24.2689
lsu_slice,setup_slack_ns,0.034413
lsu_slice,synth_cells,24439
lsu_slice,timed_endpoints,35160
lsu_slice,wire_length_um,284368
wigtown_lsu,bench_cycles,7970
wigtown_lsu,bench_first_request_latency,11
wigtown_lsu,bench_lanes_per_cycle,16
wigtown_lsu,bench_new_line_rg8_beats_per_cycle,1
wigtown_lsu,bench_new_line_rg8_requests_per_cycle,1
wigtown_lsu,bench_new_line_rg8_store_bytes_per_cycle,32
wigtown_lsu,bench_new_line_rgba8_beats_per_cycle,0.5
wigtown_lsu,bench_new_line_rgba8_requests_per_cycle,0.5
wigtown_lsu,bench_new_line_rgba8_store_bytes_per_cycle,32
wigtown_lsu,bench_requests_per_cycle,1
wigtown_lsu,bench_store_bytes_per_cycle,32
wigtown_lsu,cell_area_um2,10028.6
wigtown_lsu,core_area_um2,18482.2
wigtown_lsu,die_area_um2,82125.5
wigtown_lsu,excepted_endpoints,1202
wigtown_lsu,exceptions,18
wigtown_lsu,hold_slack_ns,0.004264
wigtown_lsu,max_delays_ns,14.943
wigtown_lsu,period_ns,0.943
wigtown_lsu,power_mw,183.715
wigtown_lsu,setup_slack_ns,0.012991
wigtown_lsu,synth_cells,47233
wigtown_lsu,timed_endpoints,62082
wigtown_lsu,wire_length_um,1.40263e+06
wigtown_lsu_eco,bench_cycles,7970
wigtown_lsu_eco,bench_first_request_latency,11
wigtown_lsu_eco,bench_lanes_per_cycle,16
wigtown_lsu_eco,bench_new_line_rg8_beats_per_cycle,1
wigtown_lsu_eco,bench_new_line_rg8_requests_per_cycle,1
wigtown_lsu_eco,bench_new_line_rg8_store_bytes_per_cycle,32
wigtown_lsu_eco,bench_new_line_rgba8_beats_per_cycle,0.5
wigtown_lsu_eco,bench_new_line_rgba8_requests_per_cycle,0.5
wigtown_lsu_eco,bench_new_line_rgba8_store_bytes_per_cycle,32
wigtown_lsu_eco,bench_requests_per_cycle,1
wigtown_lsu_eco,bench_store_bytes_per_cycle,32
wigtown_lsu_eco,cell_area_um2,10055
wigtown_lsu_eco,core_area_um2,18482.2
wigtown_lsu_eco,die_area_um2,82125.5
wigtown_lsu_eco,excepted_endpoints,1202
wigtown_lsu_eco,exceptions,18
wigtown_lsu_eco,hold_slack_ns,0.004251
wigtown_lsu_eco,max_delays_ns,14.943
wigtown_lsu_eco,period_ns,0.943
wigtown_lsu_eco,power_mw,183.821
wigtown_lsu_eco,setup_slack_ns,0.011419
wigtown_lsu_eco,synth_cells,47233
wigtown_lsu_eco,timed_endpoints,62082
wigtown_lsu_eco,wire_length_um,1.41968e+06
