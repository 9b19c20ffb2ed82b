# CLOCK TREE PATHS OF THE TOP'S VIEW
# Run with sta, one corner a session, after flow/destage_top/views.tcl.
#
# write_timing_model ends a clock's min_clock_tree_path at the lanes' clock
# pins, since the lane is a Liberty cell there, and does not add the lane's
# own tree. The top's tree clocks those pins early by the lane's latency, so
# the view then gives a clock insertion that no register of the block has
# (in T28's views 0.82 ns at slow, where the earliest sink, a lane's RAM, is
# clocked at 1.65 ns). This session times the top with the lanes' netlists
# and parasitics, as flat timing does, under the view's constraints without
# derate and without a driving cell, as write_timing_model writes the view,
# and puts the earliest and latest arrival of each clock that reaches a lane
# into the view's min_clock_tree_path and max_clock_tree_path. Every other
# arc of the view stays as written.
set corner $::env(CORNER)
set top_dir $::env(BUILD_DIR)
set lane_dir $::env(LANE_DIR)
set view $::env(VIEW_DIR)/destage_top_$corner.lib
lassign [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C final_slow}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C final}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C final_fast}
} $corner] cell_lib ram_corner spef

proc fail {message} {
  puts "Error: tree_paths: $message"
  exit 1
}

if {[catch {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
  foreach ram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${ram}_$ram_corner.lib
  }
  read_verilog $lane_dir/final.v
  read_verilog $top_dir/final.v
  if {![link_design destage_top]} {
    fail "destage_top does not link"
  }
  set ::clock_tree_built 1
  source $::env(VIEW_SDC_FILE)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  # Each SPEF once, after the constraints, as in the hand-off check.
  read_spef $top_dir/$spef.spef
  foreach lane [get_cells u_lane*] {
    read_spef -path [get_full_name $lane] $lane_dir/$spef.spef
  }
} message]} {
  fail $message
}

# {rise {min max} fall {min max}} of a clock, from report_clock_latency, whose
# sections for the clock's rising and falling edge at the sinks are
# "rise -> rise" and "fall -> fall".
proc clock_latency {name} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $name] -digits 5
  set text [sta::redirect_string_end]
  set section ""
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set section [expr {$from eq $to ? $to : ""}]
    } elseif {$section ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set found $section [list $early $late]
      set section ""
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $found $edge]} {
      fail "no $edge -> $edge latency of $name in: [string map {\n " | "} $text]"
    }
  }
  return $found
}

set file [open $view]
set text [read $file]
close $file
set patched 0
foreach clock {clk tck} {
  set lane_pins [get_pins -quiet u_lane*/$clock]
  if {![llength $lane_pins]} {
    continue
  }
  set latency [clock_latency $clock]
  set start [string first "\n    pin(\"$clock\") \{" $text]
  if {$start < 0} {
    fail "no pin $clock in $view"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string first "\n  \}" $text $start]
  }
  set block [string range $text $start [expr {$end - 1}]]
  foreach {type column} {min_clock_tree_path 0 max_clock_tree_path 1} {
    # Braces as \x7b and \x7d, so that they do not count in this block.
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\);"
    set matches [regexp -all -- $pattern $block]
    if {$matches != 1} {
      fail "$matches $type groups of $clock in $view, not 1"
    }
    regexp -- $pattern $block whole old_rise old_fall
    set rise [format %.5f [lindex [dict get $latency rise] $column]]
    set fall [format %.5f [lindex [dict get $latency fall] $column]]
    set new [string map [list "\"$old_rise\"" "\"$rise\"" "\"$old_fall\"" "\"$fall\""] $whole]
    set block [string map [list $whole $new] $block]
    puts "tree_paths $corner $clock $type: rise $old_rise -> $rise, fall $old_fall -> $fall"
    incr patched
  }
  set text "[string range $text 0 [expr {$start - 1}]]$block[string range $text $end end]"
}
if {!$patched} {
  fail "no clock of $view reaches a lane's clock pin"
}
set file [open $view.new w]
puts -nonewline $file $text
close $file
file rename -force $view.new $view
