name,figure,value
diver_dbn,bench_cycles,21538
diver_dbn,bench_latency_clocks,40
diver_dbn,bench_latency_spread_clocks,0
diver_dbn,bench_throughput_mpix_s,236.13
diver_dbn,cell_area_um2,854880
diver_dbn,core_area_um2,4.14908e+06
diver_dbn,die_area_um2,4.24454e+06
diver_dbn,excepted_endpoints,564
diver_dbn,exceptions,13
diver_dbn,hold_slack_ns,0.0081
diver_dbn,max_delays_ns,8.47
diver_dbn,period_ns,8.47
diver_dbn,power_mw,112.43
diver_dbn,setup_slack_ns,0.313556
diver_dbn,synth_cells,32820
diver_dbn,timed_endpoints,28930
diver_dbn,wire_length_um,2.62464e+06
