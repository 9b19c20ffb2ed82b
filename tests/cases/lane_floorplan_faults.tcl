read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rams [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend rams [list [$inst getName] $inst]
  }
}
lassign [lmap pair [lsort -dictionary -index 0 $rams] {lindex $pair 1}] ram0 ram1 ram2 ram3

# RAM 1 PUSHED 44 UM INTO THE P CHANNEL
lassign [$ram1 getLocation] x y
$ram1 setPlacementStatus PLACED
$ram1 setLocation $x [expr {$y + 44 * $dbu}]
$ram1 setPlacementStatus FIRM

# RAM 3 TURNED, ITS PINS TO THE SOUTH EDGE
lassign [$ram3 getLocation] x y
$ram3 setPlacementStatus PLACED
$ram3 setOrient R0
$ram3 setLocation $x $y
$ram3 setPlacementStatus FIRM

# FLASH_TVALID ON THE NORTH EDGE
set pin [lindex [[$block findBTerm flash_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 520}] \
  [expr {[$die xMax] / 2 + 260}] [$die yMax]

write_db $::env(BUILD_DIR)/placed_with_faults.odb
