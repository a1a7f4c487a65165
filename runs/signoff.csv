name,figure,value
vaduz_hist,bench_lane_rate_pct,100
vaduz_hist,bench_pixels,64
vaduz_hist,bench_readout_cycles,4182
vaduz_hist,cell_area_um2,734442
vaduz_hist,core_area_um2,3.63706e+06
vaduz_hist,die_area_um2,3.84301e+06
vaduz_hist,excepted_endpoints,40608
vaduz_hist,exceptions,13
vaduz_hist,hold_slack_ns,0.076372
vaduz_hist,max_delays_ns,7
vaduz_hist,period_ns,8.333
vaduz_hist,power_mw,14.9684
vaduz_hist,readout_cycles_per_pixel,65.3438
vaduz_hist,setup_slack_ns,0.942681
vaduz_hist,synth_cells,23950
vaduz_hist,timed_endpoints,68387
vaduz_hist,wire_length_um,2.19275e+06
vaduz_hist_133,bench_lane_rate_pct,100
vaduz_hist_133,bench_pixels,64
vaduz_hist_133,bench_readout_cycles,4182
vaduz_hist_133,cell_area_um2,734442
vaduz_hist_133,core_area_um2,3.63706e+06
vaduz_hist_133,die_area_um2,3.84301e+06
vaduz_hist_133,excepted_endpoints,40608
vaduz_hist_133,exceptions,13
vaduz_hist_133,hold_slack_ns,0.076372
vaduz_hist_133,max_delays_ns,7
vaduz_hist_133,period_ns,7.5
vaduz_hist_133,power_mw,16.0184
vaduz_hist_133,readout_cycles_per_pixel,65.3438
vaduz_hist_133,setup_slack_ns,0.344582
vaduz_hist_133,synth_cells,23950
vaduz_hist_133,timed_endpoints,68387
vaduz_hist_133,wire_length_um,2.19275e+06
vaduz_hist_80,bench_lane_rate_pct,100
vaduz_hist_80,bench_pixels,80
vaduz_hist_80,bench_readout_cycles,5222
vaduz_hist_80,cell_area_um2,838539
vaduz_hist_80,core_area_um2,4.46371e+06
vaduz_hist_80,die_area_um2,4.69154e+06
vaduz_hist_80,excepted_endpoints,46344
vaduz_hist_80,exceptions,13
vaduz_hist_80,hold_slack_ns,0.091191
vaduz_hist_80,max_delays_ns,7
vaduz_hist_80,period_ns,8.333
vaduz_hist_80,power_mw,15.2672
vaduz_hist_80,readout_cycles_per_pixel,65.275
vaduz_hist_80,setup_slack_ns,0.945478
vaduz_hist_80,synth_cells,26311
vaduz_hist_80,timed_endpoints,78153
vaduz_hist_80,wire_length_um,2.57965e+06
vaduz_hist_eco1,bench_lane_rate_pct,100
vaduz_hist_eco1,bench_pixels,64
vaduz_hist_eco1,bench_readout_cycles,4182
vaduz_hist_eco1,cell_area_um2,688362
vaduz_hist_eco1,core_area_um2,3.63706e+06
vaduz_hist_eco1,die_area_um2,3.84301e+06
vaduz_hist_eco1,excepted_endpoints,14834
vaduz_hist_eco1,exceptions,10
vaduz_hist_eco1,hold_slack_ns,0.057271
vaduz_hist_eco1,max_delays_ns,8
vaduz_hist_eco1,period_ns,8.333
vaduz_hist_eco1,power_mw,31.8108
vaduz_hist_eco1,readout_cycles_per_pixel,65.3438
vaduz_hist_eco1,setup_slack_ns,0.919359
vaduz_hist_eco1,synth_cells,23854
vaduz_hist_eco1,timed_endpoints,41708
vaduz_hist_eco1,wire_length_um,2.15997e+06
vaduz_hist_eco2,bench_lane_rate_pct,100
vaduz_hist_eco2,bench_pixels,64
vaduz_hist_eco2,bench_readout_cycles,4182
vaduz_hist_eco2,cell_area_um2,704963
vaduz_hist_eco2,core_area_um2,3.63706e+06
vaduz_hist_eco2,die_area_um2,3.84301e+06
vaduz_hist_eco2,excepted_endpoints,14842
vaduz_hist_eco2,exceptions,10
vaduz_hist_eco2,hold_slack_ns,0.0275
vaduz_hist_eco2,max_delays_ns,8
vaduz_hist_eco2,period_ns,8.333
vaduz_hist_eco2,power_mw,31.7068
vaduz_hist_eco2,readout_cycles_per_pixel,65.3438
vaduz_hist_eco2,setup_slack_ns,0.900278
vaduz_hist_eco2,synth_cells,23856
vaduz_hist_eco2,timed_endpoints,41720
vaduz_hist_eco2,wire_length_um,2.15524e+06
