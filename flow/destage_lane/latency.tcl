source flow/common/procs.tcl

# One corner a session, as for the views.
set corner $::env(CORNER)
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C final_slow 1.12} \
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C final 1.0} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C final_fast 0.88}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix spef factor

read_db $build_dir/final.odb
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_suffix.lib
}
set ::clock_tree_built 1
read_checked_sdc $::env(LATENCY_SDC_FILE)
set_flow_rc [list "" $factor]
set_propagated_clock [all_clocks]
read_spef $build_dir/$spef.spef

# CLOCK LATENCY
# The registers' clock arrival behind the clock pin, by sign-off's functional
# constraints on the routed tree, which the top's tree matches with its own
# registers. The views' constraints have no driving cell, and gave 0.2 ns less
# at the slow corner in run L21. Measured from the port itself, the latency
# also held the driving cell's delay, which the top's tree already has at the
# lane's pin: the top of run T18, sized from that, sat 0.22 ns after the lanes
# in flat timing. So it counts from the inputs on the clock port's net.
set port_arrivals [list]
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    lappend port_arrivals $arrival
  }
}
if {[llength $port_arrivals] == 0} {
  utl::error FLW 48 "no input on the clock port's net has an arrival"
}
set port_arrival [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set arrivals [lmap arrival [register_arrivals] {expr {$arrival - $port_arrival}}]
if {[llength $arrivals] == 0} {
  utl::error FLW 45 "no register of the lane has a clock arrival"
}
set arrivals [lsort -real $arrivals]
set handle [open $build_dir/destage_lane_$corner.latency w]
puts $handle "# Clock arrival at the lane's [llength $arrivals] registers of clk behind the inputs on its clock pin's net\n# ([format %.4f $port_arrival] ns after the port), $corner corner, ns, by [file tail $::env(LATENCY_SDC_FILE)]. Written by flow/destage_lane/latency.tcl."
puts $handle [format "mean %.4f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $handle [format "min %.4f" [lindex $arrivals 0]]
puts $handle [format "max %.4f" [lindex $arrivals end]]
close $handle
