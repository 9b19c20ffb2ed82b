name,figure,value
destage_lane,bench_read_to_flash_cycles,5
destage_lane,bench_stripe_cycles,2560
destage_lane,bench_sustained_end_ns,378109
destage_lane,bench_sustained_start_ns,52767
destage_lane,cell_area_um2,632349
destage_lane,core_area_um2,1.99584e+06
destage_lane,die_area_um2,2.05998e+06
destage_lane,excepted_endpoints,1832
destage_lane,exceptions,8
destage_lane,hold_slack_ns,0.021403
destage_lane,max_delays_ns,4.5
destage_lane,period_ns,8.333
destage_lane,power_mw,58.2634
destage_lane,setup_slack_ns,0.078034
destage_lane,synth_cells,15233
destage_lane,timed_endpoints,47854
destage_lane,wire_length_um,2.13987e+06
destage_top,bench_read_to_flash_cycles,5
destage_top,bench_stripe_cycles,2560
destage_top,bench_sustained_end_ns,378109
destage_top,bench_sustained_start_ns,52767
destage_top,cell_area_um2,501108
destage_top,core_area_um2,9.90404e+06
destage_top,die_area_um2,1.01361e+07
destage_top,excepted_endpoints,5904
destage_top,exceptions,21
destage_top,hold_slack_ns,0.027845
destage_top,max_delays_ns,11.5
destage_top,period_ns,8.333
destage_top,power_mw,266.52
destage_top,setup_slack_ns,0.125913
destage_top,synth_cells,14308
destage_top,timed_endpoints,41646
destage_top,wire_length_um,3.66814e+06
