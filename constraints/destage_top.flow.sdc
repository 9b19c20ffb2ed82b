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

# SLEW
# The kit's Liberty allows 2.5 ns of transition, so design repair left minimum-size gates on long
# wires: a nand3b_1 and a nor3_2 took 1.14 and 1.07 ns into 90 and 139 fF on the top's worst path
# of run T19 (1.24 and 1.36 ns of slew at sign-off). After routing, 892 nets of the top had over
# 0.75 ns. The flow bounds every net at 1.5 ns, which the repairs after global routing hold at
# 1.125 ns with their 25% margin, so that such nets are buffered or sized where they arise. At
# 1.0 ns, as in the lane, the top's global route read +0.099 ns on the lane views of run L22 and
# repair added 72,000 um2 of buffers, mostly buf_16 repeaters on the broadcast buses; at 1.5 ns,
# +0.121 ns for 36,000 um2 (scratch runs). Sign-off keeps the Liberty's limit.
set_max_transition 1.5 [current_design]

# ASYNCHRONOUS INPUTS AND CROSSINGS
source $constraints/top_async.sdc
source $constraints/top_crossings.sdc

# TEST MODE
# test_mode is held through every test, and it is left free here, so that the flow builds the reset
# bypass and the BIST hold. Bound its paths into clk and leave out their hold check.
source $constraints/top_test_mode.sdc
set_max_delay -ignore_clock_latency -from $test_mode_register -to [get_clocks clk] 8.0
set_false_path -hold -from $test_mode_register -to [get_clocks clk]

# RESET WIRE TO THE LANES
# The lanes' views are written in the functional mode, where rst_n ends at each lane's reset
# synchronizer, so their check at rst_n credits the lane's clock insertion: the library setup
# time there was -1.35 ns at the slow corner in run L22's view, and the 3.5 ns bound of
# top_async.sdc became 4.85 ns. The top's wire took 4.07 ns in run T19, and flat timing of the
# scan modes, where test_mode bypasses the synchronizers, missed the 8 ns to the lanes'
# registers by 0.223 ns. The flow therefore bounds the wire by 3.5 ns less the credit at the slow
# corner, which binds.
set lane_reset_pins [get_pins -quiet u_lane*/rst_n]
if {[llength $lane_reset_pins] > 0 && ![get_property [lindex [get_cells u_lane*] 0] is_hierarchical]} {
  # The search reads the whole clock set, and warns here that clk and tck share no period.
  suppress_message STA 1010
  set lane_reset_scene [expr {[lsearch -exact [get_scenes *] slow] >= 0 ? {-scenes slow} : ""}]
  set lane_reset_path [lindex [find_timing_paths -to [lindex $lane_reset_pins 0] -path_delay max \
    -group_path_count 1 {*}$lane_reset_scene] 0]
  unsuppress_message STA 1010
  if {$lane_reset_path ne ""} {
    set lane_reset_credit [expr {[get_property $lane_reset_path slack] \
      + [get_property [lindex [get_property $lane_reset_path points] end] arrival] - 3.5}]
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $lane_reset_pins \
      [expr {3.5 - $lane_reset_credit}]
  }
}
