name,figure,value
sfb,bench_cycles_per_vector,60
sfb,bench_stream_end_ns,55150.5
sfb,bench_stream_start_ns,53861.8
sfb,bench_underruns,0
sfb,cell_area_um2,5968.45
sfb,core_area_um2,27136.5
sfb,die_area_um2,28598.4
sfb,excepted_endpoints,182
sfb,exceptions,9
sfb,hold_slack_ns,0.007586
sfb,max_delays_ns,0.8138
sfb,period_ns,0.8138
sfb,power_mw,76.5956
sfb,setup_slack_ns,0.047996
sfb,synth_cells,30637
sfb,timed_endpoints,37118
sfb,wire_length_um,360089
