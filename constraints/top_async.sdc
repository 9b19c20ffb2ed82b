# CORE RESET
# rst_n asserts at once and is released through the reset synchronizers, which test_mode bypasses.
# Bound its wire to about one core period and leave out the hold check, since it has no clock.
# Of that period the lanes take 4.5 ns behind their rst_n pins (lane_async.sdc), so the top's
# wire to those pins has 3.5 ns. In flat timing of the whole die the lanes are modules, not cells,
# and the 8 ns bound runs on to their registers.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.0
set lane_cells [get_cells -quiet u_lane*]
if {[llength $lane_cells] > 0 && ![get_property [lindex $lane_cells 0] is_hierarchical]} {
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_lane*/rst_n] 3.5
}
set_false_path -hold -from [get_ports rst_n]

# POWER FAULT
# power_fault has no clock and passes a two-stage synchronizer. Bound and release it as rst_n.
set_max_delay -ignore_clock_latency -from [get_ports power_fault] 8.0
set_false_path -hold -from [get_ports power_fault]
