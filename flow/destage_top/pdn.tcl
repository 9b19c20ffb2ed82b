source flow/common/procs.tcl
open_stage 2_2_scan

# SUPPLY NETS
# global_connect passes over do-not-touch cells, which the IDCODE's metal-set
# tie cells are from the floorplan on, so they are opened for it.
set kept [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
connect_supplies
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "do-not-touch cells joined to the supplies: [llength $kept]"
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS OVER THE LANES
# The top's TopMetal1 straps lie exactly over the lanes' own, whose pitch,
# width and spacing are read from the lane's abstract.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster destage_lane]
proc strap_boxes {master net} {
  set boxes [list]
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $boxes]
}
set vdd_straps [strap_boxes $lane_master VDD]
set vss_straps [strap_boxes $lane_master VSS]
lassign [lindex $vdd_straps 0] vdd_x1 vdd_x2
lassign [lindex $vss_straps 0] vss_x1 vss_x2
set strap_width [expr {($vdd_x2 - $vdd_x1) / double($dbu)}]
set strap_pitch [expr {([lindex $vdd_straps 1 0] - $vdd_x1) / double($dbu)}]
set strap_spacing [expr {fmod(($vss_x1 - $vdd_x2) / double($dbu) + $strap_pitch, $strap_pitch)}]
set lane0 [$block findInst u_lane0]
set core [$block getCoreArea]
# pdngen places a strap's centre at its offset. Taken from the left edge, the
# top's straps in the band stood half a width off the lanes' own, which with
# 24 um straps made TopMetal1 36 um wide where they met and broke the kit's
# slit rule (Slt.c.TM1, 148 places in run T18).
set strap_offset [expr {fmod(([lindex [$lane0 getLocation] 0] + ($vdd_x1 + $vdd_x2) / 2.0 - [$core xMin]) / double($dbu), $strap_pitch)}]
puts "straps: width $strap_width, spacing $strap_spacing, pitch $strap_pitch, offset $strap_offset um"

# TOP GRID
# Metal1 followpins in the band and the strip, TopMetal1 straps over the whole
# height. TopMetal2 belongs to the chip.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
# The stacks from the rails keep the width of the old 4 um straps: at the
# straps' full 24 um they blocked two thirds of Metal2 and half of Metal4,
# and global routing of the lane overflowed.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 10

# RAM GRID
# The band RAMs' supply pins run upright on Metal4. Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name band_rams -macro \
  -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid band_rams -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid band_rams -layers {Metal4 Metal5}
add_pdn_connect -grid band_rams -layers {Metal5 TopMetal1}

pdngen

# OVERLAY
# pdngen stops the straps short of the lanes' own straps, which it takes for
# obstructions. Each lane strap gets a strap of the top over the core's
# height, which joins the band's and the strip's pieces through it.
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach lane [$block getInsts] {
    if {[$lane getMaster] ne $lane_master} {
      continue
    }
    lassign [$lane getLocation] lane_x
    foreach strap [strap_boxes $lane_master $net_name] {
      lassign $strap x1 x2
      odb::dbSBox_create $swire $tm1 [expr {$lane_x + $x1}] [$core yMin] [expr {$lane_x + $x2}] [$core yMax] STRIPE
    }
  }
}

# SUPPLY BARS
# One TopMetal1 layer cannot carry both rails across the other's straps, so
# VDD gets its bar in the north margin and VSS in the south margin. The VSS
# straps stop at the core's north edge and the VDD straps at its south edge.
# The chip's taps land on the bars, which replace the strap ends as the top's
# supply pins.
set bar_width [expr {12 * $dbu}]
set bar_clearance [expr {5 * $dbu}]
set die [$block getDieArea]
set bar_x1 [$die xMax]
set bar_x2 [$die xMin]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1 || [$sbox getDY] < [$sbox getDX]} {
        continue
      }
      set bar_x1 [expr {min($bar_x1, [$sbox xMin])}]
      set bar_x2 [expr {max($bar_x2, [$sbox xMax])}]
      if {$net_name eq "VDD" && [$sbox yMin] < [$core yMin]} {
        odb::dbSBox_create $swire $tm1 [$sbox xMin] [$core yMin] [$sbox xMax] [$sbox yMax] STRIPE
        odb::dbSBox_destroy $sbox
      } elseif {$net_name eq "VSS" && [$sbox yMax] > [$core yMax]} {
        odb::dbSBox_create $swire $tm1 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$core yMax] STRIPE
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
foreach net_name {VDD VSS} signal {POWER GROUND} {
  set net [$block findNet $net_name]
  if {$net_name eq "VDD"} {
    set y1 [expr {[$core yMax] + $bar_clearance}]
  } else {
    set y1 [expr {[$core yMin] - $bar_clearance - $bar_width}]
  }
  set y2 [expr {$y1 + $bar_width}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $tm1 $bar_x1 $y1 $bar_x2 $y2 STRIPE
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $signal
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tm1 $bar_x1 $y1 $bar_x2 $y2
  $bpin setPlacementStatus FIRM
  puts [format "%s bar: %.2f to %.2f um, y %.2f to %.2f um" $net_name \
    [expr {$bar_x1 / double($dbu)}] [expr {$bar_x2 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# CHECKS
check_supplies floorplan

save_stage 2_floorplan
