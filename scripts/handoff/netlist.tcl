set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SESSION)
set root $::env(HANDOFF_ROOT)
source $root/scripts/handoff/ports.tcl
set results [open $out/netlist.tsv w]

run_session {

  # LIBERTY
  lassign [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  } $corner] cell_corner ram_corner
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib
  foreach ram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${ram}_$ram_corner.lib
  }

  # NETLISTS
  # The top reads the lane's netlist as well, so that its four lanes are
  # timed from their own cells, as in flat timing.
  set lane_dir $::env(HANDOFF_LANE_DIR)
  set level_dir $::env(HANDOFF_LEVEL_DIR)
  if {$level eq "destage_top"} {
    read_verilog $lane_dir/final.v
  }
  read_verilog $level_dir/final.v
  if {![link_design $level]} {
    error "$level does not link"
  }
  set unmapped 0
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
      incr unmapped
    }
  }
  if {$unmapped} {
    error "$unmapped instances without a Liberty cell"
  }

  # CONSTRAINTS
  # The port budgets count from the clock's edge at the block's clock pin in
  # this check, not from the register nearest the mean arrival, because the
  # view has no registers. Sign-off's at_mean_arrival is replaced for that as soon as
  # the constraints source it.
  proc clock_edge_reference {args} {
    lassign $args command
    if {[string match */signoff/sdc.tcl [lindex $command 1]]} {
      proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
      }
    }
  }
  trace add execution source leave clock_edge_reference
  set here [pwd]
  cd $root
  read_constraints $::env(HANDOFF_SDC) $out/netlist_sdc.log
  cd $here
  trace remove execution source leave clock_edge_reference
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation

  # PARASITICS
  # Each SPEF is read once, after the constraints. A second read of a lane's
  # SPEF under -path added its wire capacitance again in the delay
  # calculation (0.086 pF in place of 0.047 pF on a lane clock net).
  read_spef $level_dir/final_$corner.spef
  if {$level eq "destage_top"} {
    foreach lane [get_cells u_lane*] {
      read_spef -path [get_full_name $lane] $lane_dir/final_$corner.spef
    }
  }
  write_sdc -no_timestamp $out/resolved.sdc

  # ANNOTATION
  report_parasitic_annotation > $out/netlist_annotation.rpt

  # SLACK AND INSERTION
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/netlist_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/netlist_hold.rpt
  report_timing $level

}
