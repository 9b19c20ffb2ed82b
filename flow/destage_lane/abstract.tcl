source flow/common/procs.tcl

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix

set view_dir $::env(VIEW_DIR)
read_db $build_dir/$::env(VIEW_STAGE).odb
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_suffix.lib
}

# The view SDC has no driving cells, which write_timing_model would count
# into every arc.
read_checked_sdc $::env(VIEW_SDC_FILE)
source $platform_dir/setRC.tcl
if {$::env(VIEW_STAGE) eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name destage_lane_$corner -cell_name destage_lane \
  $view_dir/destage_lane_$corner.lib

# The obstruction covers the lane on Metal1 to Metal5 but for a 1 um strip
# along its edges, where the pins are: the lane's own router uses the
# margins outside its core too, and with the core alone obstructed the top's
# wires met the lane's there (778 faults in the top's LVS). On TopMetal1 only
# the lane's own wires are obstructions, and its straps stay pins for the top
# to overlay.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $view_dir/destage_lane.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set obstruction [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu) + 1.0}] \
    [expr {[$die yMin] / double($dbu) + 1.0}] [expr {[$die xMax] / double($dbu) - 1.0}] [expr {[$die yMax] / double($dbu) - 1.0}]]
  set file [open $view_dir/destage_lane.lef]
  set text [read $file]
  close $file
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_start]
  set layers ""
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append layers "\n    LAYER $layer ;\n     RECT  $obstruction ;"
  }
  set top_metal ""
  set in_top_metal 0
  foreach line [split [string range $text $obs_start $obs_end] "\n"] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set in_top_metal [expr {$layer eq "TopMetal1"}]
    }
    if {$in_top_metal} {
      append top_metal "\n$line"
    }
  }
  set file [open $view_dir/destage_lane.lef w]
  puts -nonewline $file "[string range $text 0 $obs_start]  OBS$layers$top_metal[string range $text $obs_end end]"
  close $file
}
