name,figure,value
diver_dbn,bench_cycles,21538
diver_dbn,bench_latency_clocks,40
diver_dbn,bench_latency_spread_clocks,0
diver_dbn,bench_throughput_mpix_s,236.13
diver_dbn,cell_area_um2,1.10101e+06
diver_dbn,core_area_um2,4.47605e+06
diver_dbn,die_area_um2,4.57518e+06
diver_dbn,excepted_endpoints,592
diver_dbn,exceptions,13
diver_dbn,hold_slack_ns,0.130233
diver_dbn,max_delays_ns,8.47
diver_dbn,period_ns,8.47
diver_dbn,power_mw,126.921
diver_dbn,setup_slack_ns,0.389019
diver_dbn,synth_cells,47074
diver_dbn,timed_endpoints,32317
diver_dbn,wire_length_um,3.48453e+06
diver_dbn_eco,bench_cycles,21538
diver_dbn_eco,bench_latency_clocks,40
diver_dbn_eco,bench_latency_spread_clocks,0
diver_dbn_eco,bench_throughput_mpix_s,236.13
diver_dbn_eco,cell_area_um2,1.109e+06
diver_dbn_eco,core_area_um2,4.47605e+06
diver_dbn_eco,die_area_um2,4.57518e+06
diver_dbn_eco,excepted_endpoints,592
diver_dbn_eco,exceptions,13
diver_dbn_eco,hold_slack_ns,0.121776
diver_dbn_eco,max_delays_ns,8.47
diver_dbn_eco,period_ns,8.47
diver_dbn_eco,power_mw,128.062
diver_dbn_eco,setup_slack_ns,0.239196
diver_dbn_eco,synth_cells,47074
diver_dbn_eco,timed_endpoints,32317
diver_dbn_eco,wire_length_um,3.48992e+06
