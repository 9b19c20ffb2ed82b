source flow/common/procs.tcl

set ram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# NETLIST
read_physical $sram_macros
read_libraries $sram_macros
read_verilog $build_dir/synth.v
link_design destage_lane
read_checked_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use_cells
check_constraints

# NETLIST PREPARATION
set block [ord::get_db_block]
prepare_netlist

# DIE
# The core is sized for the top's utilization of 56%: with the frozen netlist
# all cells of every level and the 19 RAMs, after scan, the clock trees and
# repair, take 5.49 mm2, so the top's core needs about 9.9 mm2. The lane's
# core of 960 x 2,079 um (550 rows) gives the top a core of 3,994 x 2,480 um
# and a die near 1.6:1. The width is thirteen strap pitches less the lane
# channel. The RAM stack takes the south 1,260 um, the FIFO the rest. The
# margins are whole sites and whole rows, so that the tracks meet the cells.
set dbu [$block getDbUnitsPerMicron]
set margin_x    10.08
set margin_y    11.34
set core_width  960.00
set core_height 2079.00
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl

# PARITY RAMS
# Stacked against the west edge from the south: RAM 3 (pins north), Q channel,
# RAM 2 (pins south), RAM 1 (pins north), P channel, RAM 0 (pins south). The
# pins of each pair face across a channel of 40 um halos around rows for the
# read-modify-write logic and the capture flops.
lassign [dict get $halos $ram_master] halo_x halo_y
set channel_rows 22
set row_height 3.78
set rams [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [list [$inst getName] $inst]
  }
}
set rams [lmap pair [lsort -dictionary -index 0 $rams] {lindex $pair 1}]
if {[llength $rams] != 4} {
  utl::error FLW 30 "expected four parity RAMs, found [llength $rams]"
}
set ram_height [expr {[[[ord::get_db] findMaster $ram_master] getHeight] / double($dbu)}]

# Each channel: first whole row above the lower RAM's halo, the rows, the halo.
proc upper_ram_y {lower_y} {
  global margin_y ram_height halo_y channel_rows row_height
  set first_row [expr {ceil(($lower_y + $ram_height + $halo_y - $margin_y) / $row_height)}]
  return [expr {$margin_y + ($first_row + $channel_rows) * $row_height + $halo_y}]
}
set y3 $margin_y
set y2 [upper_ram_y $y3]
set y1 [expr {$y2 + $ram_height + $halo_y}]
set y0 [upper_ram_y $y1]
foreach ram $rams y [list $y0 $y1 $y2 $y3] orientation {R0 MX R0 MX} {
  $ram setOrient $orientation
  $ram setLocation [expr {round($margin_x * $dbu)}] [expr {round($y * $dbu)}]
  $ram setPlacementStatus FIRM
  puts [format "%-40s %8.2f %8.2f %s" [$ram getName] $margin_x $y $orientation]
}

# ROWS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
check_macros $halos

# PINS
# The read beat, on which the egress FIFO is built, spreads in bit order over
# the north edge above the FIFO. Every other port to the top band is on the
# north edge east of it, and the flash stream on the south edge under the east
# column, which carries the words to the output stage.
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set east_column [expr {$margin_x + [[[ord::get_db] findMaster $ram_master] getWidth] / double($dbu) + $halo_x}]
set rdat_pins [list rdat_valid rdat_error]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend rdat_pins "rdat_data\[$bit\]"
}
set x 20.16
set rdat_pitch [expr {floor(($east_column - 60 - $x) / [llength $rdat_pins] / 0.48) * 0.48}]
foreach pin $rdat_pins {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -pin_size {0.26 0.52} \
    -force_to_die_boundary
  set x [expr {$x + $rdat_pitch}]
}
set_io_pin_constraint -region top:[expr {$east_column - 40}]-[expr {$die_width - 20}] \
  -pin_names [lmap port [get_ports {clk rst_n test_mode scan_* lane_ready rdreq_* job_* cpl_* mbist_*}] {get_name $port}]
set_io_pin_constraint -region bottom:$east_column-[expr {$die_width - 20}] \
  -pin_names [lmap port [get_ports flash_*] {get_name $port}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.44 -corner_avoidance 20

report_floorplan_area

save_stage 2_1_floorplan
