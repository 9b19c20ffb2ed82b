name,figure,value
destage_lane,bench_read_to_flash_cycles,5
destage_lane,bench_stripe_cycles,2560
destage_lane,bench_sustained_end_ns,378109
destage_lane,bench_sustained_start_ns,52767
destage_lane,cell_area_um2,604890
destage_lane,core_area_um2,1.6414e+06
destage_lane,die_area_um2,1.69926e+06
destage_lane,excepted_endpoints,1800
destage_lane,exceptions,8
destage_lane,hold_slack_ns,-0.003745
destage_lane,max_delays_ns,8
destage_lane,period_ns,8.333
destage_lane,power_mw,60.1431
destage_lane,setup_slack_ns,-0.580715
destage_lane,synth_cells,15030
destage_lane,timed_endpoints,47816
destage_lane,wire_length_um,1.94229e+06
