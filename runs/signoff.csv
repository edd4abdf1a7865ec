name,figure,value
corr_tile,bench_bins_per_256_cycles,224
corr_tile,bench_cycles,11271
corr_tile,bench_lags,56
corr_tile,bench_power_from_ns,57969
corr_tile,bench_power_to_ns,81311
corr_tile,cell_area_um2,448375
corr_tile,core_area_um2,760662
corr_tile,die_area_um2,800765
corr_tile,excepted_endpoints,0
corr_tile,exceptions,4
corr_tile,hold_slack_ns,0.053684
corr_tile,period_ns,7.52
corr_tile,power_mw,16.6645
corr_tile,setup_slack_ns,1.1916
corr_tile,synth_cells,18116
corr_tile,timed_endpoints,20944
corr_tile,wire_length_um,995423
corr_top,bench_bins_per_256_cycles,224
corr_top,bench_cycles,11303
corr_top,bench_lags,56
corr_top,bench_power_from_ns,58210
corr_top,bench_power_to_ns,81552
corr_top,cell_area_um2,271456
corr_top,core_area_um2,4.43597e+06
corr_top,die_area_um2,4.69999e+06
corr_top,excepted_endpoints,478
corr_top,exceptions,16
corr_top,hold_slack_ns,0.148954
corr_top,max_delays_ns,7.52
corr_top,period_ns,7.52
corr_top,power_mw,87.0549
corr_top,setup_slack_ns,0.14288
corr_top,synth_cells,5914
corr_top,throughput_ratio,1
corr_top,timed_endpoints,13941
corr_top,wire_length_um,1.47854e+06
corr_top-eco1,bench_bins_per_256_cycles,224
corr_top-eco1,bench_cycles,11303
corr_top-eco1,bench_lags,56
corr_top-eco1,bench_power_from_ns,58210
corr_top-eco1,bench_power_to_ns,81552
corr_top-eco1,cell_area_um2,265369
corr_top-eco1,core_area_um2,4.43597e+06
corr_top-eco1,die_area_um2,4.69999e+06
corr_top-eco1,excepted_endpoints,478
corr_top-eco1,exceptions,16
corr_top-eco1,hold_slack_ns,0.119227
corr_top-eco1,max_delays_ns,7.52
corr_top-eco1,period_ns,7.52
corr_top-eco1,power_mw,86.8993
corr_top-eco1,setup_slack_ns,0.254975
corr_top-eco1,synth_cells,5463
corr_top-eco1,throughput_ratio,1
corr_top-eco1,timed_endpoints,14799
corr_top-eco1,wire_length_um,1.48952e+06
