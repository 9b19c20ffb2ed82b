source flow/common/procs.tcl
open_stage 5_2_route 1

# PARASITICS
# The routed wires at sign-off's corners drive the repair.
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/5_2_route_slow.spef
read_spef -corner fast $build_dir/5_2_route_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NET NAMES
# The clock tree stage named its own branch and leaf nets after their
# buffers. Sign-off reads a net that shares its name with an instance as
# having no parasitics, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# REPAIR
# The routed wires of a few weak gates came out longer than global routing
# had them, and setup then missed by up to 0.08 ns at sign-off. Cells that
# exist keep their places. New and resized cells move, and the nets whose
# pins moved or changed lose their wires and are routed again; the RAMs and
# other fixed cells keep theirs. A repair with the margins of global route,
# which also took the RAMs' nets for changed, touched 913 nets, whose detailed
# route did not converge, so this one keeps to what sign-off misses.
remove_fillers
set placed [dict create]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  } else {
    dict set fixed [$inst getName] 1
  }
}
global_route -start_incremental

# PORT BUFFERS
# Stitching puts the lane's scan ports straight on the chains' first flops and
# exit latches. Sign-off wants a buffer at every port that switches, so each
# port whose net meets a cell other than a buffer gets one beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set others [list]
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "port_buffer_$port_buffers"]
  set inner [odb::dbNet_create $block "port_buffer_$port_buffers"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  incr port_buffers
}
connect_supplies
puts "ports without a buffer: $port_buffers buffered"

# CLOCK PIN SLEW
# A few registers that the tree builder hung on trunk nets, far from the
# driver, see over 0.15 ns of slew at the typical corner, about 0.22 ns at the
# slow one. Each gets a buffer of its own beside it, fed from that net; timing
# repair then takes up the buffer's delay.
set slow_clock_pins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq "" || [get_property $pin slew_max] <= 0.22} {
    continue
  }
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clock_pin_buffer_$slow_clock_pins"]
  set leaf [odb::dbNet_create $block "clock_pin_buffer_$slow_clock_pins"]
  $leaf setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $iterm disconnect
  $iterm connect $leaf
  incr slow_clock_pins
}
connect_supplies
puts "clock pins over 0.22 ns at the slow corner: $slow_clock_pins buffered"

# Sign-off's typical corner holds the RAMs' pins to a slew and capacitance a
# fifth below the slow corner's.
repair_design -slew_margin 20 -cap_margin 20
# Buffer removal would take out port buffers, which sign-off wants.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
puts "flash port buffers fenced: [fence_flash_buffers]"
# Only cells that kept their master stay put; a resized cell locked in place
# overlapped its neighbours.
set locked [list]
dict for {name state} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] eq [lindex $state 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $fixed $name] || ([dict exists $placed $name] \
      && [dict get $placed $name] eq [list [$inst getMaster] [$inst getLocation]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
puts "ECO: $touched nets rerouted"

# ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $build_dir/logs/eco_drc.rpt]
detailed_route {*}$route_args

# ANTENNAS
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/logs/eco_antennas.rpt
report_stage_timing "ECO" global_routing

save_stage 5_3_eco
