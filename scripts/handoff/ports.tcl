# PORT GROUPS
# The groups follow the port budgets of the constraints. Every port other than
# a clock must fall in exactly one group.
set port_groups [dict create \
  destage_lane {
    lane_ready lane_ready rdat rdat_* rdreq rdreq_* job job_* cpl cpl_* mbist mbist_*
    flash flash_* scan {scan_in* scan_out*} scan_en scan_en test_mode test_mode rst_n rst_n
  } \
  destage_top {
    rd rd_* cmd cmd_* log log_* flash0 flash0_* flash1 flash1_* flash2 flash2_* flash3 flash3_*
    scan {scan_in* scan_out*} scan_en scan_en jtag {tms tdi tdo tdo_en} bsr bsr_* trst_n trst_n
    rst_n rst_n power_fault power_fault
  }]
set clock_ports {clk tck}

proc emit {args} {
  puts $::results [join $args \t]
  flush $::results
}

# Runs the session at global level and closes its results with an error row
# or the end row.
proc run_session {body} {
  if {[catch {uplevel #0 $body} message]} {
    emit error [string map {\n " "} $message]
    puts "Error: $message"
    close $::results
    exit 1
  }
  emit end
  close $::results
}

# Sources an SDC with its messages kept in a log, and stops on an error or a
# warning.
proc read_constraints {sdc log} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set text [sta::redirect_string_end]
  set stream [open $log w]
  puts $stream $text
  close $stream
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^(Warning|Error).*$} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading $sdc: [lindex $warnings 0]"
  }
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# {group ports} of the level, in order; stops on a port in no group or in two
proc group_ports {level} {
  set groups [dict get $::port_groups $level]
  set owner [dict create]
  set found [dict create]
  dict for {group patterns} $groups {
    dict set found $group [list]
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      if {[dict exists $owner $name]} {
        error "port $name is in groups [dict get $owner $name] and $group"
      }
      dict set owner $name $group
      dict lappend found $group $port
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $::clock_ports && $name ni {VDD VSS} && ![dict exists $owner $name]} {
      error "port $name is in no group"
    }
  }
  return $found
}

# {slack path} of the worst check through the ports, or {} without a check
proc group_slack {ports side} {
  set inputs [list]
  set outputs [list]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set worst [list]
  foreach {option members} [list -from $inputs -to $outputs] {
    if {![llength $members]} {
      continue
    }
    foreach end [find_timing_paths $option $members -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [$end slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack "[get_full_name [get_property $end startpoint]] -> [get_full_name [$end pin]]"]
      }
    }
  }
  return $worst
}

proc report_groups {level derate} {
  dict for {group ports} [group_ports $level] {
    set row [list group_$derate $group [llength $ports]]
    foreach side {max min} {
      set worst [group_slack $ports $side]
      if {[llength $worst]} {
        lappend row [ns [lindex $worst 0]] [lindex $worst 1]
      } else {
        lappend row none -
      }
    }
    emit {*}$row
  }
}

# TIMING WITHOUT DERATE
# The views are written without the derates, which write_timing_model sets
# aside, so their checks hold no OCV on the clock insertion inside them.
# The judged figures are therefore those without derate on either side.
proc report_timing {level {tree_paths {}}} {
  report_groups $level ocv
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  report_groups $level nominal
  report_insertion $tree_paths
}

# CLOCK INSERTION
# report_clock_latency gives the earliest and the latest arrival of a clock
# at its sinks. A view's sink is its own clock pin, so the clock tree paths
# of the view, {clock {earliest latest}}, are added to it.
proc report_insertion {tree_paths} {
  foreach name $::clock_ports {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
      continue
    }
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 4
    set text [sta::redirect_string_end]
    set earliest ""
    set latest ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
    }
    if {$earliest eq ""} {
      error "no latency of $name in: [string map {\n " | "} $text]"
    }
    if {[dict exists $tree_paths $name]} {
      lassign [dict get $tree_paths $name] inside_earliest inside_latest
      set earliest [expr {$earliest + $inside_earliest}]
      set latest [expr {$latest + $inside_latest}]
    }
    emit insertion $name [format %.4f $earliest] [format %.4f $latest]
  }
}
