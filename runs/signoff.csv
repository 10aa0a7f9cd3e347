name,figure,value
sfb,bench_cycles_per_vector,60
sfb,bench_stream_end_ns,55178.2
sfb,bench_stream_start_ns,53889.8
sfb,bench_underruns,0
sfb,cell_area_um2,5822.61
sfb,core_area_um2,27098.4
sfb,die_area_um2,28560.6
sfb,excepted_endpoints,184
sfb,exceptions,9
sfb,hold_slack_ns,0.002004
sfb,max_delays_ns,0.8138
sfb,period_ns,0.8138
sfb,power_mw,75.9734
sfb,setup_slack_ns,0.046326
sfb,synth_cells,30667
sfb,timed_endpoints,37134
sfb,wire_length_um,355747
sfb_1536,bench_cycles_per_vector,60
sfb_1536,bench_stream_end_ns,48203.3
sfb_1536,bench_stream_start_ns,47169.8
sfb_1536,bench_underruns,0
sfb_1536,cell_area_um2,5907.63
sfb_1536,core_area_um2,27098.4
sfb_1536,die_area_um2,28560.6
sfb_1536,excepted_endpoints,180
sfb_1536,exceptions,9
sfb_1536,hold_slack_ns,0.002415
sfb_1536,max_delays_ns,0.651
sfb_1536,period_ns,0.651
sfb_1536,power_mw,94.8056
sfb_1536,setup_slack_ns,0.038682
sfb_1536,synth_cells,31676
sfb_1536,timed_endpoints,37144
sfb_1536,wire_length_um,362888
sfb_compact,bench_cycles_per_vector,60
sfb_compact,bench_stream_end_ns,55178.2
sfb_compact,bench_stream_start_ns,53889.8
sfb_compact,bench_underruns,0
sfb_compact,cell_area_um2,5871
sfb_compact,core_area_um2,19515.3
sfb_compact,die_area_um2,20759.1
sfb_compact,excepted_endpoints,184
sfb_compact,exceptions,9
sfb_compact,hold_slack_ns,0.001771
sfb_compact,max_delays_ns,0.8138
sfb_compact,period_ns,0.8138
sfb_compact,power_mw,77.0176
sfb_compact,setup_slack_ns,0.037754
sfb_compact,synth_cells,30956
sfb_compact,timed_endpoints,37146
sfb_compact,wire_length_um,341783
sfb_lp,bench_cycles_per_vector,60
sfb_lp,bench_stream_end_ns,55178.2
sfb_lp,bench_stream_start_ns,53889.8
sfb_lp,bench_underruns,0
sfb_lp,cell_area_um2,5467.76
sfb_lp,core_area_um2,27098.4
sfb_lp,die_area_um2,28560.6
sfb_lp,excepted_endpoints,180
sfb_lp,exceptions,9
sfb_lp,hold_slack_ns,0.002379
sfb_lp,max_delays_ns,0.8138
sfb_lp,period_ns,0.8138
sfb_lp,power_mw,67.1153
sfb_lp,setup_slack_ns,0.063109
sfb_lp,synth_cells,28025
sfb_lp,timed_endpoints,34974
sfb_lp,wire_length_um,361500
