name,figure,value
diver_dbn,bench_cycles,21538
diver_dbn,bench_latency_clocks,40
diver_dbn,bench_latency_spread_clocks,0
diver_dbn,bench_throughput_mpix_s,236.13
diver_dbn,cell_area_um2,1.13979e+06
diver_dbn,core_area_um2,4.47605e+06
diver_dbn,die_area_um2,4.57518e+06
diver_dbn,excepted_endpoints,698
diver_dbn,exceptions,13
diver_dbn,hold_slack_ns,0.130454
diver_dbn,max_delays_ns,8.47
diver_dbn,period_ns,8.47
diver_dbn,power_mw,126.553
diver_dbn,setup_slack_ns,0.450922
diver_dbn,synth_cells,48473
diver_dbn,timed_endpoints,32636
diver_dbn,wire_length_um,3.57546e+06
diver_dbn_eco,bench_cycles,21538
diver_dbn_eco,bench_latency_clocks,40
diver_dbn_eco,bench_latency_spread_clocks,0
diver_dbn_eco,bench_throughput_mpix_s,236.13
diver_dbn_eco,cell_area_um2,1.14752e+06
diver_dbn_eco,core_area_um2,4.47605e+06
diver_dbn_eco,die_area_um2,4.57518e+06
diver_dbn_eco,excepted_endpoints,698
diver_dbn_eco,exceptions,13
diver_dbn_eco,hold_slack_ns,0.080058
diver_dbn_eco,max_delays_ns,8.47
diver_dbn_eco,period_ns,8.47
diver_dbn_eco,power_mw,127.67
diver_dbn_eco,setup_slack_ns,0.199218
diver_dbn_eco,synth_cells,48473
diver_dbn_eco,timed_endpoints,32636
diver_dbn_eco,wire_length_um,3.57969e+06
