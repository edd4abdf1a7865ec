name,figure,value
corr_tile,bench_bins_per_256_cycles,224
corr_tile,bench_cycles,11175
corr_tile,bench_lags,56
corr_tile,bench_power_from_ns,57946
corr_tile,bench_power_to_ns,81288
corr_tile,cell_area_um2,434017
corr_tile,core_area_um2,760662
corr_tile,die_area_um2,800765
corr_tile,excepted_endpoints,0
corr_tile,exceptions,4
corr_tile,hold_slack_ns,0.036812
corr_tile,period_ns,7.52
corr_tile,power_mw,16.6668
corr_tile,setup_slack_ns,1.19178
corr_tile,synth_cells,18116
corr_tile,timed_endpoints,20944
corr_tile,wire_length_um,983503
