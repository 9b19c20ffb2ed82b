set constraints [file dirname [info script]]

# CLOCKS
set core_period 8.333
source $constraints/clk.sdc
source $constraints/ocv.sdc

# PORTS
source $constraints/boundary.sdc
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
source $constraints/lane_ports.sdc
# Scan data ports are timed here as at sign-off, so the flow repairs shift paths too.
set_port_budget {scan_in* scan_out*} [expr {0.4 * $core_period}] $core_reference
# scan_en is a constant in every sign-off mode and changes only between shift and capture,
# with whole 40 ns tester cycles around it. Bound its tree at half a scan cycle and leave
# out the hold check, so that the flow builds it but does not time it at 120 MHz.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 20.0
set_false_path -hold -from [get_ports scan_en]

# ASYNCHRONOUS INPUTS
source $constraints/lane_async.sdc

# TEST MODE
# test_mode comes from the TAP's SCAN_MODE register in tck and is held through every test. It is left free
# here, so that the flow builds the reset bypass. Bound its wire and leave out the hold check.
set_max_delay -ignore_clock_latency -from [get_ports test_mode] 8.0
set_false_path -hold -from [get_ports test_mode]
