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
