name,figure,value
destage_lane,bench_read_to_flash_cycles,5
destage_lane,bench_stripe_cycles,2560
destage_lane,bench_sustained_end_ns,378109
destage_lane,bench_sustained_start_ns,52767
destage_lane,cell_area_um2,607089
destage_lane,core_area_um2,1.99584e+06
destage_lane,die_area_um2,2.05998e+06
destage_lane,excepted_endpoints,1812
destage_lane,exceptions,8
destage_lane,hold_slack_ns,0.020002
destage_lane,max_delays_ns,4.5
destage_lane,period_ns,8.333
destage_lane,power_mw,61.7183
destage_lane,setup_slack_ns,0.008114
destage_lane,synth_cells,15030
destage_lane,timed_endpoints,47822
destage_lane,wire_length_um,2.14937e+06
destage_top,bench_read_to_flash_cycles,5
destage_top,bench_stripe_cycles,2560
destage_top,bench_sustained_end_ns,378109
destage_top,bench_sustained_start_ns,52767
destage_top,cell_area_um2,519753
destage_top,core_area_um2,9.90404e+06
destage_top,die_area_um2,1.01361e+07
destage_top,excepted_endpoints,5800
destage_top,exceptions,21
destage_top,hold_slack_ns,0.032444
destage_top,max_delays_ns,11.5
destage_top,period_ns,8.333
destage_top,power_mw,296.602
destage_top,setup_slack_ns,0.449645
destage_top,synth_cells,15723
destage_top,timed_endpoints,41482
destage_top,wire_length_um,3.68601e+06
