set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set skew_limit 0.8                              ;# ns, core clock across lanes and top
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out
set results [open $out/results.tsv w]

proc emit {args} {
  puts $::results [join $args \t]
  flush $::results
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Reads a SPEF with the divider that the file declares. A flat layout's extraction
# declares | where its names hold slashes, and the reader must not split them.
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "*D_NET*" $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} {
    error $message
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend ::spef_warnings $line
    }
  }
}

if {[catch {

  # LIBERTY
  set libraries [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  } $corner]
  lassign $libraries cell_corner ram_corner
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib
  foreach ram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${ram}_$ram_corner.lib
  }

  # NETLISTS
  set lane_dir $::env(FLAT_LANE_DIR)
  set top_dir $::env(FLAT_TOP_DIR)
  read_verilog $lane_dir/layout/final.v
  read_verilog $top_dir/layout/final.v
  if {![link_design destage_top]} {
    error "destage_top does not link"
  }
  set leaves [sta::network_leaf_instances]
  set unmapped [list]
  foreach instance $leaves {
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unmapped "[get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
  foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "destage_lane"} {
      lappend unmapped "$lane (no destage_lane instance)"
    }
  }
  emit loaded [llength $leaves] [llength $unmapped] {*}[lrange $unmapped 0 9]
  if {[llength $unmapped]} {
    error "[llength $unmapped] instances without a Liberty cell or lane: [lrange $unmapped 0 4]"
  }

  # PARASITICS
  # Read ahead of the SDC, whose port budgets ask for clock arrivals, and again
  # after it, because a set_load that follows an arrival query is not applied
  # to the reduced nets until the parasitics are read again.
  set spef_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set top_spef $top_dir/parasitics/$spef_corner.spef
  set lane_spef $lane_dir/parasitics/$spef_corner.spef
  foreach file [list $top_spef $lane_spef] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  proc annotate {} {
    set ::spef_warnings [list]
    read_parasitics $::top_spef
    foreach lane $::lanes {
      read_parasitics $::lane_spef -path $lane
    }
  }
  annotate
  set first_warnings $spef_warnings

  # CONSTRAINTS
  set sdc $::env(FLAT_SDC)
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set here [pwd]
  cd $::env(FLAT_ROOT)
  sta::redirect_string_begin
  set failed [catch {source $sdc} message]
  set text [sta::redirect_string_end]
  cd $here
  set stream [open $out/sdc.log w]
  puts $stream $text
  close $stream
  if {$failed} {
    error "$sdc: $message"
  }
  set sdc_warnings [regexp -all -inline -line {^Warning.*$} $text]
  emit sdc_warnings [llength $sdc_warnings] {*}[lrange $sdc_warnings 0 4]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  annotate

  # ANNOTATION
  # A driver whose net has no load has nothing to time, so its missing
  # parasitics are reported but not counted.
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set stream [open $out/annotation.rpt]
  set section ""
  set counts [dict create]
  set bare [list]
  set partial [list]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section bare
      dict set counts bare $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[string trim $line] ne ""} {
      if {$section eq ""} {
        error "cannot read annotation.rpt: $line"
      }
      lappend $section [string trim $line]
    }
  }
  close $stream
  if {[dict size $counts] != 2 || [llength $bare] != [dict get $counts bare]
      || [llength $partial] != [dict get $counts partial]} {
    error "cannot read annotation.rpt"
  }
  set unloaded [list]
  set missing [list]
  foreach name $bare {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1 && [llength [get_fanout -from $driver -flat -pin_levels 1]] <= 1} {
      lappend unloaded $name
    } else {
      lappend missing $name
    }
  }
  set missing [concat $missing $partial]
  emit annotation [llength $missing] [llength $unloaded] {*}[lrange $missing 0 9]
  set stream [open $out/spef_warnings.rpt w]
  puts $stream [join $first_warnings \n]
  close $stream
  emit spef_warnings [llength $first_warnings] {*}[lrange $first_warnings 0 4]

  # SLACK
  set worst_slack [dict create]
  foreach {check side} {setup max hold min} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_full_name [$end pin]]
      set slack [$end slack]
      if {$slack < 0 && (![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0])} {
        dict set worst $pin [list $slack [get_full_name [get_property $end startpoint]]]
      }
    }
    set total 0.0
    dict for {pin entry} $worst {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set wns ""
    set path_text ""
    foreach end $ends {
      if {$wns eq "" || [$end slack] < $wns} {
        set wns [$end slack]
        set path_text "[get_full_name [get_property $end startpoint]] -> [get_full_name [$end pin]]"
      }
    }
    if {$wns eq ""} {
      error "no $check check was found"
    }
    dict set worst_slack $check $wns
    emit $check [ns $wns] [ns $total] [dict size $worst] $path_text
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout input_pins} -digits 3 > $out/$check.rpt
  }

  # CLOCK SKEW
  # The spread of the core clock's rising edge at every register and RAM clock
  # pin, each taken midway between its early and late arrival.
  set arrivals [list]
  set unclocked [list]
  set ram_pins 0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr ram_pins
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3 || abs($early) > 1e3} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin] [get_property $pin slew_max_rise]]
  }
  if {[llength $arrivals] == 0} {
    error "no clk arrival at any register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set report [open $out/skew.rpt w]
  puts $report [format "%-10s %8s %8s %8s %8s" level sinks earliest latest "max slew"]
  foreach level [concat top $lanes] {
    set times [list]
    set slews [list]
    foreach entry $arrivals {
      set in_lane [regexp {^(u_lane\d+)/} [lindex $entry 1] -> owner]
      if {($level eq "top" && !$in_lane) || ($in_lane && $owner eq $level)} {
        lappend times [lindex $entry 0]
        lappend slews [lindex $entry 2]
      }
    }
    if {[llength $times]} {
      puts $report [format "%-10s %8d %8.3f %8.3f %8.3f" $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}$slews]]
    } else {
      puts $report [format "%-10s %8d" $level 0]
    }
  }
  puts $report "\nearliest"
  foreach entry [lrange $arrivals 0 9] {
    puts $report [format "  %8.3f  %s" {*}[lrange $entry 0 1]]
  }
  puts $report "latest"
  foreach entry [lreverse [lrange $arrivals end-9 end]] {
    puts $report [format "  %8.3f  %s" {*}[lrange $entry 0 1]]
  }
  if {[llength $unclocked]} {
    puts $report "without a clk arrival"
    foreach pin $unclocked {
      puts $report "  $pin"
    }
  }
  close $report
  emit skew [format %.4f [expr {$last - $first}]] [llength $arrivals] [llength $unclocked] $first_pin $last_pin $ram_pins

  # VERDICT
  set faults [list]
  if {[llength $missing]} {
    lappend faults "[llength $missing] drivers without parasitics"
  }
  if {[llength $sdc_warnings]} {
    lappend faults "[llength $sdc_warnings] warnings reading the SDC"
  }
  if {[llength $first_warnings]} {
    lappend faults "[llength $first_warnings] warnings reading SPEF"
  }
  dict for {check wns} $worst_slack {
    if {$wns < 0} {
      lappend faults "$check [ns $wns] ns"
    }
  }
  if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] clock pins without a clk arrival"
  }
  if {$ram_pins == 0} {
    lappend faults "no RAM clock pin among the clk sinks"
  }
  if {$last - $first > $skew_limit} {
    lappend faults [format "skew %.3f ns" [expr {$last - $first}]]
  }
  emit verdict [expr {[llength $faults] ? "FAIL" : "PASS"}] {*}$faults

} message]} {
  emit error [string map {\n " "} $message]
  puts "Error: $message"
  close $results
  exit 1
}
emit end
close $results
