source flow/common/procs.tcl
open_stage 3_1_gpl

# The RTL's clock gates must survive repair.
set clock_gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]

# TIE CELLS
# The floorplan gave every tied pin its own tie cell, mostly the reset pins of
# registers without a reset. Pins within one 30 um bin now share a tie cell,
# eight at most (the kit's fanout limit). A tie cell that drives a port keeps
# its own net, and the IDCODE's metal-set cells, which are do-not-touch, stay
# as they are.
set block [ord::get_db_block]
set bin [expr {30 * [$block getDbUnitsPerMicron]}]
set ties [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend ties [list $master [expr {$x / $bin}] [expr {$y / $bin}]] $inst
}
set before 0
set after 0
dict for {key group} $ties {
  incr before [llength $group]
  set keeper ""
  set shared 0
  set output [expr {[lindex $key 0] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  foreach inst $group {
    set net [[$inst findITerm $output] getNet]
    if {[llength [$net getBTerms]] > 0} {
      incr after
      continue
    }
    set loads [list]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {$keeper eq "" || $shared + [llength $loads] > 8} {
      set keeper $net
      set shared [llength $loads]
      incr after
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $keeper
    }
    incr shared [llength $loads]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "tie cells: $before before sharing, $after after"

# PORT BUFFERS
buffer_ports -inputs -outputs

# SOUTH STRIP
# In the top the strip under the lanes is a fence for the flash port
# buffers alone. Repair buffers that the legalizer would otherwise drop
# there, from Steiner points over a lane, take their net across the lane
# twice.
if {$level eq "destage_top"} {
  set lane_bottom [lindex [lsort -integer [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "destage_lane" ? [[$inst getBBox] yMin] : 2147483647}}]] 0]
  set core [$block getCoreArea]
  set strip [odb::dbRegion_create $block south_strip]
  odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] $lane_bottom
  $strip setRegionType EXCLUSIVE
  set flash_buffers [odb::dbGroup_create $strip flash_buffers]
  set fenced 0
  foreach bterm [$block getBTerms] {
    if {![string match flash* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        $flash_buffers addInst [$iterm getInst]
        incr fenced
      }
    }
  }
  puts "south strip: $fenced flash port buffers"
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
puts "rebuffer chains: [remove_rebuffer_chains] buffers removed"

# A second design repair mends the slew of long nets that timing repair
# has rebuffered.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# CHECKS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] eq "NULL"} {
    utl::error FLW 61 "port [$bterm getName] lost its net"
  }
}
if {[llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]] != $clock_gates} {
  utl::error FLW 60 "repair changed the number of clock gates"
}
connect_supplies
check_supplies
check_constraints
report_stage_timing "placement"
report_cell_usage

save_stage 3_place
save_stage placed
write_def $build_dir/placed.def
