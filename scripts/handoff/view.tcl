set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SESSION)
set root $::env(HANDOFF_ROOT)
source $root/scripts/handoff/ports.tcl
set results [open $out/view.tsv w]

# {clock {earliest latest}} from the view's min_clock_tree_path and
# max_clock_tree_path arcs, over rise and fall and both senses
proc tree_paths {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found [dict create]
  foreach clock $::clock_ports {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set values [dict create min [list] max [list]]
    foreach {match side rise fall} [regexp -all -inline \
        {timing_type : (min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);} $body] {
      dict lappend values $side $rise $fall
    }
    if {![llength [dict get $values min]] || ![llength [dict get $values max]]} {
      error "[file tail $file] has no clock tree path at $clock"
    }
    dict set found $clock [list [tcl::mathfunc::min {*}[dict get $values min]] [tcl::mathfunc::max {*}[dict get $values max]]]
    emit tree_path $clock {*}[dict get $found $clock]
  }
  return $found
}

run_session {

  # LIBERTY
  # The kit's cells for the driving cell of the constraints, and the block's
  # view of the corner. Nothing else of the block is read.
  set cell_corner [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib
  set view $::env(HANDOFF_VIEW_DIR)/${level}_$corner.lib
  read_liberty $view

  # WRAPPER
  read_verilog $::env(HANDOFF_WRAPPER)
  if {![link_design ${level}_chip]} {
    error "${level}_chip does not link"
  }
  set block [get_cells u_block]
  if {[get_property $block ref_name] ne $level || [[lindex $block 0] liberty_cell] eq "NULL"} {
    error "u_block is not the Liberty cell $level"
  }

  # CONSTRAINTS
  # The mode's constraints as the netlist session resolved them. Commands
  # that name pins or cells inside the block have no object here and are
  # left out, and each is listed.
  set dropped [list]
  set kept [list]
  set stream [open $::env(HANDOFF_RESOLVED_SDC)]
  set command ""
  while {[gets $stream line] >= 0} {
    append command $line \n
    if {![info complete $command] || [regexp {\\$} $line]} {
      continue
    }
    set command [string trim $command]
    if {$command eq "" || [string match "#*" $command] || [string match "current_design *" $command]} {
    } elseif {[regexp {get_pins|get_cells|get_nets|-reference_pin} $command]} {
      lappend dropped $command
    } else {
      lappend kept $command
    }
    set command ""
  }
  close $stream
  if {[string trim $command] ne ""} {
    error "[file tail $::env(HANDOFF_RESOLVED_SDC)] ends inside a command"
  }
  set stream [open $out/boundary.sdc w]
  puts $stream [join $kept \n]
  close $stream
  set stream [open $out/dropped.sdc w]
  puts $stream [join $dropped \n]
  close $stream
  emit constraints [llength $kept] [llength $dropped]

  read_constraints $out/boundary.sdc $out/view_sdc.log
  set_operating_conditions -analysis_type on_chip_variation

  # SLACK AND INSERTION
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/view_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/view_hold.rpt
  report_timing $level [tree_paths $view]

}
