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

  # CLOCK ARRIVAL
  # The latency of clk at a pin for one edge, midway between the early and the
  # late arrival, which under the symmetric 5% derate is the underated latency.
  # The source edge is read from the path tag, so an inverted branch is
  # measured from the edge that it came from.
  proc clock_latency {pin edge} {
    set clock [get_clocks clk]
    set vertex [lindex [$pin vertices] 0]
    set times [dict create]
    set kind prop
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ clk ([v^]) \(clock (prop|ideal)\)} [$path tag] -> mark tag_kind]} {
          continue
        }
        if {$tag_kind eq "ideal"} {
          set kind ideal
        }
        dict lappend times $side [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      }
      $paths finish
    }
    if {[dict size $times] != 2} {
      return ""
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late [tcl::mathfunc::max {*}[dict get $times max]]
    return [list [expr {($early + $late) / 2.0 * 1e9}] $kind]
  }

  # The edge that a clock pin acts on, and whether its cell is a flip-flop or
  # a latch. A RAM's BIST clock has setup checks but no output arc.
  proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set kind ""
    set edge ""
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      set role [$arc role]
      if {$role eq "Reg Clk to Q" || $role eq "Latch En to Q"} {
        set kind [expr {$role eq "Reg Clk to Q" ? "flip-flop" : "latch"}]
        set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
        break
      }
      if {$role eq "setup" && $edge eq ""} {
        set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      }
    }
    $arcs finish
    if {$edge eq ""} {
      error "[get_full_name $pin] has neither a clock-to-output arc nor a setup check"
    }
    return [list $kind $edge]
  }

  # {latency pin} entries of one level, top or a lane
  proc in_level {entries level} {
    lmap entry $entries {
      set lane [expr {[regexp {^(u_lane\d+)/} [lindex $entry 1] -> lane] ? $lane : "top"}]
      if {$lane ne $level} {
        continue
      }
      set entry
    }
  }

  # {count earliest latest mean} of {latency pin} entries
  proc spread {entries} {
    set times [lmap entry $entries {lindex $entry 0}]
    if {![llength $times]} {
      return [list 0 "" "" ""]
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  # REGISTERS
  set registers [list]
  set register_pins [dict create flip-flop [list] latch [list]]
  set unclocked [list]
  set ideal [list]
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [[$pin instance] liberty_cell] is_memory]} {
      continue
    }
    set name [get_full_name $pin]
    lassign [active_edge $pin] kind edge
    if {$kind eq ""} {
      error "$name is a register clock pin without a clock-to-output arc"
    }
    set arrival [clock_latency $pin $edge]
    if {$arrival eq ""} {
      lappend unclocked $name
      continue
    }
    if {[lindex $arrival 1] eq "ideal"} {
      lappend ideal $name
    }
    dict lappend register_pins $kind [get_property $pin lib_pin_name]
    lappend registers [list [lindex $arrival 0] $name]
  }
  if {![llength $registers]} {
    error "no clk arrival at any flip-flop or latch clock pin"
  }
  set registers [lsort -real -index 0 $registers]
  lassign [spread $registers] register_count earliest latest mean
  set skew [expr {$latest - $earliest}]
  set counted [list]
  foreach {kind plural} {flip-flop flip-flops latch latches} {
    set pins [dict get $register_pins $kind]
    lappend counted "[llength $pins] $plural ([join [lsort -unique $pins] {, }])"
  }

  # RAMS AND CLOCK GATES
  set rams [list]
  set ram_ports [list]
  set ram_instances 0
  set ram_unclocked [list]
  set gates [list]
  set gate_cells [list]
  foreach instance $leaves {
    set cell [$instance liberty_cell]
    if {[get_property $cell is_memory]} {
      incr ram_instances
      foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        if {![regexp {^[AB]_(BIST_)?CLK$} $port]} {
          continue
        }
        lappend ram_ports $port
        set arrival [clock_latency $pin [lindex [active_edge $pin] 1]]
        if {$arrival eq ""} {
          lappend ram_unclocked [get_full_name $pin]
        } else {
          lappend rams [list [lindex $arrival 0] [get_full_name $pin]]
        }
      }
    } elseif {[string match sg13g2_slgcp* [$cell name]]} {
      set arrival [clock_latency [get_pins -of_objects $instance -filter "lib_pin_name == CLK"] rise]
      if {$arrival ne ""} {
        lappend gates [list [lindex $arrival 0] [get_full_name $instance]]
        lappend gate_cells [$cell name]
      }
    }
  }
  lassign [spread $rams] ram_count ram_earliest ram_latest
  lassign [spread $gates] gate_count gate_earliest gate_latest

  # REPORT
  set report [open $out/skew.rpt w]
  puts $report "clk arrival in $mode mode at the $corner corner, ns: the latency of each pin's active edge,"
  puts $report "midway between its early and late arrival"
  puts $report "\nREGISTERS"
  puts $report "Counted: the clock pins of [join $counted { and }] of clk in the top and u_lane0 to u_lane3."
  puts $report "Not counted: RAM clock pins and clock gate CLK pins."
  puts $report [format "%-10s %7s %9s %9s %9s" level pins earliest latest spread]
  foreach level [concat top $lanes] {
    lassign [spread [in_level $registers $level]] count first last
    if {$count} {
      puts $report [format "%-10s %7d %9.3f %9.3f %9.3f" $level $count $first $last [expr {$last - $first}]]
      emit registers $level $count [format %.4f $first] [format %.4f $last]
    } else {
      puts $report [format "%-10s %7d" $level 0]
      emit registers $level 0
    }
  }
  puts $report [format "%-10s %7d %9.3f %9.3f %9.3f" all $register_count $earliest $latest $skew]
  puts $report [format "Skew %.3f ns against %.1f ns, mean arrival %.3f ns." $skew $skew_limit $mean]

  puts $report "\nRAM CLOCK PINS"
  puts $report "Not judged. The RAMs' clock pins hang on a branch of their own one buffer after the root,"
  puts $report "so they are clocked early by design and their read paths gain the tree's insertion delay."
  puts $report "Counted: the [join [lsort -unique $ram_ports] {, }] pins of $ram_instances RAMs ([llength $ram_ports] pins)."
  puts $report [format "%-10s %7s %9s %9s %20s" level pins earliest latest "from register mean"]
  foreach level [concat top $lanes] {
    lassign [spread [in_level $rams $level]] count first last
    if {$count} {
      puts $report [format "%-10s %7d %9.3f %9.3f %9.3f to %6.3f" $level $count $first $last \
        [expr {$first - $mean}] [expr {$last - $mean}]]
    }
  }
  if {$ram_count} {
    puts $report [format "%-10s %7d %9.3f %9.3f %9.3f to %6.3f" all $ram_count $ram_earliest $ram_latest \
      [expr {$ram_earliest - $mean}] [expr {$ram_latest - $mean}]]
    puts $report [format "RAM arrival less the earliest register's: %.3f to %.3f ns, less the latest register's: %.3f to %.3f ns." \
      [expr {$ram_earliest - $earliest}] [expr {$ram_latest - $earliest}] [expr {$ram_earliest - $latest}] [expr {$ram_latest - $latest}]]
  }

  puts $report "\nCLOCK GATES"
  if {$gate_count} {
    puts $report [format "Not counted: the CLK pins of %d clock gates (%s), %.3f to %.3f ns." \
      $gate_count [join [lsort -unique $gate_cells] {, }] $gate_earliest $gate_latest]
  } else {
    puts $report "No clock gate on clk."
  }

  puts $report "\nEARLIEST REGISTERS"
  foreach entry [lrange $registers 0 9] {
    puts $report [format "  %8.3f  %s" {*}$entry]
  }
  puts $report "LATEST REGISTERS"
  foreach entry [lreverse [lrange $registers end-9 end]] {
    puts $report [format "  %8.3f  %s" {*}$entry]
  }
  foreach {title pins} [list "REGISTERS WITHOUT A CLK ARRIVAL" $unclocked "REGISTERS WITH AN IDEAL CLK" $ideal \
                          "RAM CLOCK PINS WITHOUT A CLK ARRIVAL" $ram_unclocked] {
    if {[llength $pins]} {
      puts $report $title
      foreach pin $pins {
        puts $report "  $pin"
      }
    }
  }
  close $report

  emit skew [format %.4f $skew] $register_count [llength [dict get $register_pins flip-flop]] \
    [llength [dict get $register_pins latch]] [lindex $registers 0 1] [lindex $registers end 1] \
    [format %.4f $earliest] [format %.4f $latest] [format %.4f $mean]
  if {$ram_count} {
    emit ram_clock $ram_count [format %.4f [expr {$ram_earliest - $mean}]] [format %.4f [expr {$ram_latest - $mean}]] \
      [format %.4f $ram_earliest] [format %.4f $ram_latest] [llength $ram_unclocked]
  }
  if {$gate_count} {
    emit clock_gates $gate_count [format %.4f $gate_earliest] [format %.4f $gate_latest]
  } else {
    emit clock_gates 0
  }

  # FULL-CYCLE SETUP
  # The worst setup or recovery check from one rising clk edge to the next,
  # between edge-triggered registers and RAMs. Unlike the half-cycle paths
  # through the lockup latches and the port budgets, it moves one for one with
  # the period, so the fault runs compare this figure.
  set launch [all_registers -rise_clock clk -edge_triggered -clock_pins]
  set capture [all_registers -rise_clock clk -edge_triggered -data_pins]
  set full_cycle ""
  foreach end [find_timing_paths -path_delay max -from $launch -to $capture -group_path_count 1 -endpoint_path_count 1] {
    if {$full_cycle eq "" || [$end slack] < [lindex $full_cycle 0]} {
      set full_cycle [list [$end slack] [$end check_role] \
        "[get_full_name [get_property $end startpoint]] -> [get_full_name [$end pin]]"]
    }
  }
  if {$full_cycle eq ""} {
    error "no setup check between rising-edge registers of clk"
  }
  emit setup_full_cycle [ns [lindex $full_cycle 0]] {*}[lrange $full_cycle 1 2]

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
    lappend faults "[llength $unclocked] register clock pins without a clk arrival"
  }
  # A latency set on a pin makes clk ideal there, and the pin's arrival then
  # no longer shows the latency that the checks use.
  if {[llength $ideal]} {
    lappend faults "[llength $ideal] register clock pins with an ideal clk"
  }
  if {$ram_count == 0} {
    lappend faults "no RAM clock pin has a clk arrival"
  }
  if {$skew > $skew_limit} {
    lappend faults [format "register skew %.3f ns" $skew]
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
