source flow/common/procs.tcl

# NETLIST
read_physical $sram_macros $blocks
read_libraries $sram_macros $blocks
read_verilog $build_dir/synth.v
link_design destage_top
read_checked_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use_cells
check_constraints

# NETLIST PREPARATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
prepare_netlist

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc instances_of {master_name} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_fixed {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %9.2f %9.2f %s" [$inst getName] $x $y $orientation]
}

# LANE ROW
# The lanes stand side by side at thirteen pitches of their TopMetal1 straps,
# so that one strap pattern of the top overlays all four.
set lane_master [[ord::get_db] findMaster destage_lane]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set strap_x [list]
foreach mpin [[$lane_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend strap_x [$box xMin]
  }
}
set strap_x [lsort -integer -unique $strap_x]
set strap_pitch [microns [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]]
set lane_channel [expr {13 * $strap_pitch - $lane_width}]
if {$lane_channel <= 0 || $lane_channel > 40} {
  utl::error FLW 70 "lane channel of $lane_channel um"
}

# DIE
# From the south: the VSS bar's margin, a strip of rows for the flash port
# buffers, the lanes, the top band with the RAMs flush with its north edge,
# and the VDD bar's margin. The lane row sets the width. The band's height
# is set by its horizontal routing, not by its cells: the broadcast bus, the
# read port and the lanes' request, job and completion buses all cross it,
# under the RAMs on Metal5 alone. At 230 um it overflowed in global route.
set row_height 3.78
set margin_x 10.08
set margin_y 22.68
set strip_height [expr {8 * $row_height}]
set lane_gap [expr {2 * $row_height}]
set band_height [expr {88 * $row_height}]
set core_width [expr {4 * $lane_width + 3 * $lane_channel}]
set core_height [expr {$strip_height + $lane_gap + $lane_height + $lane_gap + $band_height}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl
set core_top [expr {$margin_y + $core_height}]
set lane_y [expr {$margin_y + $strip_height + $lane_gap}]

# BAND RAMS
# Sort RAMs A and B flush with the north edge in the west half, the log RAM in
# the east, all with their pins on the south edge facing the band's logic.
lassign [dict get $halos RM_IHPSG13_1P_256x48_c2_bm_bist] halo_x halo_y
lassign [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] sort_a sort_b
set log_ram [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set sort_width [microns [[$sort_a getMaster] getWidth]]
set sort_height [microns [[$sort_a getMaster] getHeight]]
set log_width [microns [[$log_ram getMaster] getWidth]]
set log_height [microns [[$log_ram getMaster] getHeight]]
place_fixed $sort_a $margin_x [expr {$core_top - $sort_height}] R0
place_fixed $sort_b [expr {$margin_x + $sort_width + 2 * $halo_x}] [expr {$core_top - $sort_height}] R0
place_fixed $log_ram [expr {$margin_x + $core_width - $log_width}] [expr {$core_top - $log_height}] R0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# LANES
# u_lane0 to u_lane3 from west to east. The rows go within two rows of their
# north and south edges and stay out of the channels between them.
set lanes [instances_of destage_lane]
foreach lane $lanes index {0 1 2 3} {
  place_fixed $lane [expr {$margin_x + $index * ($lane_width + $lane_channel)}] $lane_y R0
}
lassign [dict get $halos destage_lane] lane_halo_x lane_halo_y
if {2 * $lane_halo_x < $lane_channel - 0.48 || $lane_halo_y != $lane_gap} {
  utl::error FLW 71 "the lane halo must close the channel and match the gap"
}
cut_rows -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y
check_macros $halos
puts "lane pitch [expr {$lane_width + $lane_channel}] um, channel $lane_channel um"

# PINS
# Each flash stream leaves on the south edge straight under the lane's own pin.
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
foreach lane $lanes index {0 1 2 3} {
  lassign [$lane getLocation] lane_x
  foreach mterm [$lane_master getMTerms] {
    set name [$mterm getName]
    if {![string match flash_* $name]} {
      continue
    }
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [microns [expr {$lane_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_pin -pin_name [string map [list flash_ flash${index}_] $name] -layer Metal4 \
      -location [list $x 0] -pin_size {0.26 0.52} -force_to_die_boundary
  }
}

# The read port and clk in the middle of the north edge, cmd_ and log_ east
# of them, test, JTAG and resets on the west edge beside the band.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer Metal4 -location [list $middle $die_height] -pin_size {0.26 0.52} \
  -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$middle - 700}]-[expr {$middle + 700}] \
  -pin_names [lmap port [get_ports rd_*] {get_name $port}]
set_io_pin_constraint -region top:[expr {$middle + 720}]-[expr {$middle + 1200}] \
  -pin_names [lmap port [get_ports {cmd_* log_*}] {get_name $port}]
set_io_pin_constraint -region left:[expr {$core_top - $band_height}]-[expr {$core_top - 10}] \
  -pin_names [lmap port [get_ports {tck tms tdi trst_n tdo tdo_en bsr_* scan_* power_fault rst_n}] {get_name $port}]
# The pin placer put a read-data pin 0.21 um from clk, which the router could
# not clear of Metal4's spacing rule, so clk keeps 5 um of the edge to itself.
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.44 -corner_avoidance 20 \
  -exclude top:[expr {$middle - 5}]-[expr {$middle + 5}]

report_floorplan_area

save_stage 2_1_floorplan
