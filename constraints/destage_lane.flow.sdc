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

# SLEW
# The kit's Liberty allows 2.5 ns of transition, so design repair left minimum-size gates on long
# wires: a nand3b_1 and a nor3_2 took 1.14 and 1.07 ns into 90 and 139 fF on the top's worst path
# of run T19 (1.24 and 1.36 ns of slew at sign-off), as a nand3_1 did into 424 um in the lane's
# BIST compare. After routing, 892 nets of the top and 376 of the lane had over 0.75 ns. The flow
# bounds every net at 1.0 ns, which the repairs after global routing hold with their 25% margin,
# so that such nets are buffered or sized where they arise. Sign-off keeps the Liberty's limit.
set_max_transition 1.0 [current_design]

# ASYNCHRONOUS INPUTS
source $constraints/lane_async.sdc

# TEST MODE
# test_mode comes from the TAP's SCAN_MODE register in tck and is held through every test. It is left free
# here, so that the flow builds the reset bypass. Bound its wire and leave out the hold check.
set_max_delay -ignore_clock_latency -from [get_ports test_mode] 8.0
set_false_path -hold -from [get_ports test_mode]
