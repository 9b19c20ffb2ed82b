# LANE RESET
# rst_n comes from the top's reset synchronizer and passes the lane's own, which test_mode bypasses.
# The reset wire has about one core period, 8 ns, from the top's rst_n port to every register
# of the die. The top takes 3.5 ns of it to the lanes' pins and the lane 4.5 ns from its pin:
# flat timing of runs L19 and T16 read 4.66 ns in the top and 5.55 ns in a lane, 10.2 in all.
# The hold check is left out, as at the top.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.5
set_false_path -hold -from [get_ports rst_n]
