# The final stage of the levels, kept to four threads: procs.tcl asks for
# eight, and each call goes through this cap.
rename set_thread_count set_thread_count_uncapped
proc set_thread_count {count} {
  set_thread_count_uncapped [expr {min($count, 4)}]
}

# The top reads the lane's views from the base lane's folder, whatever
# procs.tcl sets.
trace add variable ::blocks write {apply {{args} {
  if {[llength $::blocks] > 0} {
    set ::blocks [list destage_lane $::env(ECO_LANE_VIEWS)]
  }
}}}

source flow/common/final.tcl
