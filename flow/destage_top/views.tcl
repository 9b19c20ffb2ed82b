source flow/common/procs.tcl

# One corner a session, as for the lane: with several loaded, every view gets
# the slow corner's clock-to-output.
set corner $::env(CORNER)
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow final_slow 1.12} \
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ final 1.0} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast final_fast 0.88}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix lane_corner spef factor

set view_dir $::env(VIEW_DIR)
read_db $build_dir/final.odb
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_suffix.lib
}
foreach {block dir} $blocks {
  read_liberty $dir/${block}_$lane_corner.lib
}

# TIMING MODEL
# The view SDC has no driving cells, which write_timing_model would count
# into every arc, and the tree is propagated.
set ::clock_tree_built 1
read_checked_sdc $::env(VIEW_SDC_FILE)
set_flow_rc [list "" $factor]
read_spef $build_dir/$spef.spef
write_timing_model -library_name destage_top_$corner -cell_name destage_top $view_dir/destage_top_$corner.lib

# ABSTRACT
# Every layer that the block uses is obstructed over the whole block, so the
# chip routes over it on TopMetal2 alone. The supply bars are its pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/destage_top.lef
}
