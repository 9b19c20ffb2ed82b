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

# The obstruction is the lane's core on Metal1 to Metal5, and on Metal1 and
# Metal2 the margins as well, but for a 1 um strip along the edges where the
# pins are. With the core alone the top's Metal2 wires met the lane's in the
# margins (778 faults in the top's LVS); with the margins obstructed on every
# layer, or with the lane's wires there shape by shape, the top's global
# route overflowed. On TopMetal1 only the lane's own wires are obstructions,
# and its straps stay pins for the top to overlay.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $view_dir/destage_lane.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x1 [expr {[$core xMin] / double($dbu)}]
  set core_y1 [expr {[$core yMin] / double($dbu)}]
  set core_x2 [expr {[$core xMax] / double($dbu)}]
  set core_y2 [expr {[$core yMax] / double($dbu)}]
  set obstruction [format "%.3f %.3f %.3f %.3f" $core_x1 $core_y1 $core_x2 $core_y2]
  set file [open $view_dir/destage_lane.lef]
  set text [read $file]
  close $file
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_start]
  set shapes [dict create]
  set layer ""
  foreach line [split [string range $text $obs_start $obs_end] "\n"] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {$layer eq "TopMetal1"} {
        dict lappend shapes $layer $line
      }
    }
  }
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMin] / double($dbu) + 1.0}]
  set die_y1 [expr {[$die yMin] / double($dbu) + 1.0}]
  set die_x2 [expr {[$die xMax] / double($dbu) - 1.0}]
  set die_y2 [expr {[$die yMax] / double($dbu) - 1.0}]
  foreach layer {Metal1 Metal2} {
    foreach box [list [list $die_x1 $die_y1 $core_x1 $die_y2] [list $core_x2 $die_y1 $die_x2 $die_y2] \
                      [list $core_x1 $die_y1 $core_x2 $core_y1] [list $core_x1 $core_y2 $core_x2 $die_y2]] {
      dict lappend shapes $layer "     RECT  [format "%.3f %.3f %.3f %.3f" {*}$box] ;"
    }
  }
  set layers ""
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer eq "TopMetal1" && ![dict exists $shapes $layer]} {
      continue
    }
    append layers "\n    LAYER $layer ;"
    if {$layer ne "TopMetal1"} {
      append layers "\n     RECT  $obstruction ;"
    }
    if {[dict exists $shapes $layer]} {
      append layers "\n[join [dict get $shapes $layer] "\n"]"
    }
  }
  set file [open $view_dir/destage_lane.lef w]
  puts -nonewline $file "[string range $text 0 $obs_start]  OBS$layers[string range $text $obs_end end]"
  close $file
}
