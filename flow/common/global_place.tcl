source flow/common/procs.tcl
open_stage 2_floorplan

# SOUTH STRIP
# In the top, the strip under the lanes is kept for the flash port buffers,
# which come at placement. Held free here, because the placer would otherwise
# spread the band's logic into it, 1,900 um from the rest.
set block [ord::get_db_block]
set strip ""
if {$level eq "destage_top"} {
  set lane_bottom [lindex [lsort -integer [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "destage_lane" ? [[$inst getBBox] yMin] : 2147483647}}]] 0]
  set core [$block getCoreArea]
  set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $lane_bottom]
}

# GLOBAL PLACEMENT
# Timing-driven placement is left off: with scan flops it fails on this kit.
global_placement -density $place_density -routability_driven -skip_io
if {$strip ne ""} {
  odb::dbBlockage_destroy $strip
}

# CHECKS
check_constraints
check_macros $halos
check_supplies floorplan
report_stage_timing "global placement"

save_stage 3_1_gpl
