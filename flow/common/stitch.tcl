source flow/common/procs.tcl
open_stage placed

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_center {bterm} {
  global dbu
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A net left without loads loses its driver too, back to the first net that
# still has other loads.
proc sweep_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $master]} {
      return
    }
    set next "NULL"
    if {[string match sg13g2_buf_* $master]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc new_cell {master name x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# LOCKUP LATCH
# sg13g2_dllrq_1 is open while its gate is low, so it holds the launching
# flop's value through the high phase of that flop's clock. It launches on
# the falling edge, so it stands at the pin that it drives, and the long
# stitch to it from the chain's last flop has the whole cycle.
# The latch takes the clock ahead of any clock gate: on a gated branch, the
# clock tree gave the lane's exit latches, far from their gated registers,
# 0.4 ns more latency than the mean.
proc ungated_clock {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

proc lockup_latch {name last_flop x y} {
  global block
  set latch [new_cell sg13g2_dllrq_1 $name $x $y]
  attach $latch D [output_net $last_flop Q]
  attach $latch GATE_N [ungated_clock [[$last_flop findITerm CLK] getNet]]
  set tie [new_cell sg13g2_tiehi ${name}_tie $x $y]
  attach $latch RESET_B [output_net $tie L_HI]
  return $latch
}

# SCAN FLOPS
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set flop_count [dict size $flops]

# CHAIN LENGTHS
# Lane chains are equal to one flop. Chain i of the top runs from its scan_in
# port through chain i mod 8 of lane i div 8, whose exit lockup latch ends it
# in the lane, and then through top segment i to its scan_out port. The
# segments make the whole chains equal to one element.
set lane_lengths [list]
if {$level eq "destage_lane"} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend segments [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  }
  set start [pin_center [$block findBTerm "scan_in\[0\]"]]
} else {
  set lane_file [file dirname $build_dir]/destage_lane/scan_chains.txt
  set handle [open $lane_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ length (\d+)$} $line -> chain length]} {
      lappend lane_lengths $length
    }
  }
  close $handle
  if {[llength $lane_lengths] != 8} {
    utl::error FLW 70 "$lane_file lists [llength $lane_lengths] chains, not 8"
  }
  set total $flop_count
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    incr total [lindex $lane_lengths [expr {$chain % 8}]]
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set whole [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    lappend segments [expr {$whole - [lindex $lane_lengths [expr {$chain % 8}]]}]
  }
  set start [pin_center [$block findBTerm "scan_out\[0\]"]]
}

# ORDER BY PLACEMENT
set order_in $build_dir/scan_order.in
set order_out $build_dir/scan_order.out
set handle [open $order_in w]
dict for {name inst} $flops {
  puts $handle "flop $name [join [center $inst]]"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $handle "length $chain [lindex $segments $chain]"
}
puts $handle "start [join $start]"
close $handle
puts [exec python3 flow/common/scan_order.py $order_in $order_out]
set chains [dict create]
set handle [open $order_out]
while {[gets $handle line] >= 0} {
  # Instance names hold backslashes, which list parsing would drop.
  regexp {^(\d+) (\S+)$} $line -> chain name
  dict lappend chains $chain [dict get $flops $name]
}
close $handle
# The tour starts at the west edge, where the top's scan_out ports are, so
# each top segment runs against the tour: from its lane to its port.
if {$level eq "destage_top"} {
  dict for {chain members} $chains {
    dict set chains $chain [lreverse $members]
  }
}

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
dict for {name inst} $flops {
  attach $inst SCE $scan_en
}

# STITCHING
set listing [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [dict get $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Chain input: the lane's scan_in port, or in the top the lane's scan_out
  # pin, whose net the RTL takes to the top's scan_out port. The top's
  # scan_in ports stay on the lanes' scan_in pins, as the RTL has them.
  if {$level eq "destage_lane"} {
    set input [$scan_in getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $input
    }
  } else {
    set lane [$block findInst "u_lane[expr {$chain / 8}]"]
    set lane_pin [$lane findITerm "scan_out\[[expr {$chain % 8}]\]"]
    set input [$lane_pin getNet]
    if {$input eq "NULL"} {
      utl::error FLW 72 "[$lane getName]/scan_out\[[expr {$chain % 8}]\] is open"
    }
  }
  # A stitch over 150 um, where the order must jump between the regions
  # that the RAMs separate, gets a lockup latch beside its far flop.
  set previous $input
  set elements [list]
  set last_flop ""
  foreach flop $members {
    if {$last_flop ne ""} {
      lassign [center $last_flop] x1 y1
      lassign [center $flop] x2 y2
      if {abs($x2 - $x1) + abs($y2 - $y1) > 150} {
        set latch [lockup_latch "scan_lockup_long_${chain}_[llength $elements]" $last_flop $x2 $y2]
        lappend elements [list lockup $latch]
        set previous [output_net $latch Q]
      }
    }
    attach $flop SCD $previous
    set previous [output_net $flop Q]
    lappend elements [list flop $flop]
    set last_flop $flop
  }

  if {$level eq "destage_lane"} {
    set latch [lockup_latch "scan_lockup_exit_$chain" [lindex $members end] {*}[pin_center $scan_out]]
    set old [$scan_out getNet]
    $scan_out disconnect
    sweep_dead_driver $old
    set output [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $output
    attach $latch Q $output
    set length [expr {[llength $elements] + 1}]
  } else {
    # The lane's exit lockup latch launches on the falling edge, so the
    # stitch from the lane's pin to the segment's first flop has half a cycle.
    # The segment's last flop drives the port through a buffer of its own,
    # which keeps the wire to the west edge off its functional net, with the
    # whole cycle.
    set old [$scan_out getNet]
    $scan_out disconnect
    sweep_dead_driver $old
    set buffer [new_cell sg13g2_buf_4 "scan_out_buffer_$chain" {*}[center [lindex $members end]]]
    attach $buffer A [output_net [lindex $members end] Q]
    set output [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $output
    attach $buffer X $output
    set lane_length [lindex $lane_lengths [expr {$chain % 8}]]
    set length [expr {$lane_length + [llength $elements]}]
  }

  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length"
  set position 0
  if {$level eq "destage_top"} {
    puts $listing "$position block u_lane[expr {$chain / 8}] [expr {$chain % 8}]"
    incr position
  }
  foreach element $elements {
    lassign $element kind inst
    puts $listing "$position $kind [$inst getName] [[$inst getMaster] getName]"
    incr position
  }
  if {$level eq "destage_lane"} {
    puts $listing "$position lockup [$latch getName] sg13g2_dllrq_1"
  }
  puts $listing "end"
}
close $listing
puts "scan chains: $scan_chains, flops $flop_count, segment lengths [lsort -unique -integer $segments]"

# LEGALIZE AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# CHECKS
connect_supplies
foreach inst [dict values $flops] {
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 71 "[$inst getName]/$pin is open after stitching"
    }
  }
}
check_supplies
check_constraints
report_stage_timing "scan stitching"

save_stage 3_3_stitch
write_verilog $build_dir/stitched.v
