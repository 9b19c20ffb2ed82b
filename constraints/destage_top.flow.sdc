set constraints [file dirname [info script]]

# CLOCKS
set core_period 8.333
source $constraints/clk.sdc
source $constraints/tck.sdc
source $constraints/ocv.sdc
source $constraints/top_lane_ties.sdc

# PORTS
source $constraints/boundary.sdc
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set_port_budget rd_* 3.75 $core_reference
set_port_budget {cmd_* log_*} 3.3 $core_reference
set_port_budget flash* 4.2 $core_reference
# Scan data ports are timed here as at sign-off, so the flow repairs shift paths too.
set_port_budget {scan_in* scan_out*} [expr {0.4 * $core_period}] $core_reference
# scan_en is a constant in every sign-off mode and changes only between shift and capture,
# with whole 40 ns tester cycles around it. Bound its tree at half a scan cycle and leave
# out the hold check, so that the flow builds it but does not time it at 120 MHz.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 20.0
set_false_path -hold -from [get_ports scan_en]
source $constraints/top_jtag.sdc

# ASYNCHRONOUS INPUTS AND CROSSINGS
source $constraints/top_async.sdc
source $constraints/top_crossings.sdc

# TEST MODE
# test_mode is held through every test, and it is left free here, so that the flow builds the reset
# bypass and the BIST hold. Bound its paths into clk and leave out their hold check.
source $constraints/top_test_mode.sdc
set_max_delay -ignore_clock_latency -from $test_mode_register -to [get_clocks clk] 8.0
set_false_path -hold -from $test_mode_register -to [get_clocks clk]
