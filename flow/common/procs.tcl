# Runs repeat exactly only at one thread count.
set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    $::env(BUILD_DIR)
set level        $::env(LEVEL)

# LEVELS
# The top reads the lane as a hard block, by the views in its build folder.
switch $level {
  destage_lane {
    set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
    set blocks {}
    set scan_chains 8
    set place_density 0.60
    set metal3_adjustment 0.5
    # With the clock gates of run L28 the lane took 23 clock nets into its RAM
    # channels, where L27 took 17, and global routing with 0.15 above Metal3
    # stopped at 620 overflow, all over the RAM stack; 0.05 routed with none.
    set upper_adjustment 0.05
    set halos {RM_IHPSG13_2P_512x32_c2_bm_bist {20 40}}
    set wire_capacitance {Metal1 0 Metal2 0.169 Metal3 0.183 Metal4 0.166 Metal5 0.147 TopMetal1 0.129 signal 0.173}
    # Signals stop at Metal5. With TopMetal1 open between the straps, global
    # routing of run L23 put 36% more on it than L22's and the detailed route
    # still had 51 shorts and spacing faults on Metal5 and TopMetal1 after 60
    # iterations; without it the same database routed clean in five.
    set signal_layers Metal2-Metal5
  }
  destage_top {
    set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    set blocks [list destage_lane [file dirname $build_dir]/destage_lane]
    set scan_chains 32
    # The band's cells are spread, since at 0.60 they gathered under the read
    # port and global routing overflowed there.
    set place_density 0.35
    # At that density the band's cells need less of Metal3 for pin access,
    # and at 0.5 its horizontal capacity overflowed between the read port
    # and the command and log pins.
    set metal3_adjustment 0.3
    set upper_adjustment 0.15
    set halos {RM_IHPSG13_1P_256x48_c2_bm_bist {20 40} RM_IHPSG13_1P_256x32_c2_bm_bist {20 40}
               destage_lane {16 7.56}}
    set wire_capacitance {Metal1 0 Metal2 0.169 Metal3 0.202 Metal4 0.166 Metal5 0.220 TopMetal1 0.129 signal 0.193}
    set signal_layers Metal2-TopMetal1
  }
}

# LIBRARIES
# Slow for setup, fast for hold, as at sign-off. Each hard block brings its
# own views from its build folder.
proc read_libraries {sram_macros {blocks {}}} {
  global platform_dir sram_dir
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $sram_macros {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  }
  foreach {block dir} $blocks {
    read_liberty -corner slow $dir/${block}_slow.lib
    read_liberty -corner fast $dir/${block}_fast.lib
  }
}

proc read_physical {sram_macros {blocks {}}} {
  global platform_dir sram_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach {block dir} $blocks {
    read_lef $dir/$block.lef
  }
}

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing,
# stops the flow.
proc read_checked_sdc {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $path failed: $message"
  }
  set warnings [regexp -all -line {^\[?(WARNING|ERROR)} $output]
  if {$warnings > 0} {
    utl::error FLW 2 "$warnings warnings while reading $path"
  }
}

# Scan chains are stitched after placement. Until then the scan data and
# enable pins of the scan flops are open, and are no unconstrained endpoints.
proc open_scan_pin {pin} {
  if {[get_property $pin lib_pin_name] ni {SCD SCE}} {
    return 0
  }
  return [expr {[get_nets -quiet -of_objects $pin] in {"" NULL}}]
}

# The scan outputs are tied low in the RTL until the chains are stitched
# after placement. In the top they come from the lanes' scan outputs, which
# have no arc in the lane's view, so they have no arrival yet. Any other
# endpoint fed by a constant of a hard block stays unconstrained.
proc unstitched_scan_output {name net} {
  global blocks
  if {![string match scan_out* $name]} {
    return 0
  }
  for {set depth 0} {$depth < 8 && $net ni {"" NULL}} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[dict exists $blocks $ref]} {
      return [expr {[llength [get_timing_edges -to $driver]] == 0}]
    }
    if {![regexp {^sg13g2_buf_} $ref]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

# An endpoint that check_setup lists may still carry a max delay bound, as an
# asynchronous input does, with its hold check left out on purpose.
proc bounded_endpoint {object} {
  sta::redirect_string_begin
  report_checks -to $object -path_delay max -format end
  set report [sta::redirect_string_end]
  return [expr {[regexp {\(MET\)|\(VIOLATED\)} $report] && ![regexp {\sINF\s} $report]}]
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set output [utl::teeStringEnd]
  if {[string trim $output] ne ""} {
    utl::error FLW 3 "check_setup reports unclocked logic, loops or clock faults"
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listed [sta::redirect_string_end]
  sta::redirect_string_begin
  report_checks -unconstrained -path_delay max -format end -group_path_count 100000 \
    -endpoint_path_count 1
  set report [sta::redirect_string_end]
  set endpoints [list]
  foreach line [split $listed "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend endpoints $name
    }
  }
  # The report also lists the clock pins behind each clock gate, whose clock
  # arrives through the gate. Those are clocked.
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+).*\sINF\s} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![get_property $pin is_register_clock]} {
        lappend endpoints $name
      }
    }
  }
  set open 0
  set unstitched 0
  set unconstrained 0
  foreach name [lsort -unique $endpoints] {
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      if {[open_scan_pin $object]} {
        incr open
        continue
      }
      set net [get_nets -quiet -of_objects $object]
    } else {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {[unstitched_scan_output $name $net]} {
      incr unstitched
      continue
    }
    if {$object ne "" && [bounded_endpoint $object]} {
      continue
    }
    if {$unconstrained < 20} {
      utl::warn FLW 5 "unconstrained endpoint $name"
    }
    incr unconstrained
  }
  puts "unconstrained endpoints: $unconstrained, open scan pins: $open,\
    unstitched scan outputs: $unstitched"
  if {$unconstrained > 0} {
    utl::error FLW 4 "$unconstrained unconstrained endpoints"
  }
}

# NETLIST PREPARATION
# Yosys leaves a buffer on many nets. They are removed here and the resizer
# buffers for real during placement. Synthesis also leaves one tie cell of
# each kind for the whole level: one per load keeps the global placer from
# pulling the loads together. The new tie cells stand at the origin until
# global placement moves them, and the placement stage shares them again.
proc prepare_netlist {} {
  set block [ord::get_db_block]
  set synth_cells [llength [$block getInsts]]
  remove_buffers
  puts "cells: $synth_cells from synthesis, [llength [$block getInsts]] without ABC buffers"

  # The metal-set constant bits keep both their tie cells and their nets, so
  # that a metal revision can move a bit from one to the other.
  foreach inst [$block getInsts] {
    if {[regexp {\.u_bit\.u_(one|zero)$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
  repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus NONE
    }
  }
}

proc report_floorplan_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  puts [format "area: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# OPEN A STAGE
# After the clock tree the SDC's port budgets follow the tree's arrivals.
proc open_stage {name {tree_built 0}} {
  global build_dir platform_dir sram_macros blocks
  read_db $build_dir/$name.odb
  read_libraries $sram_macros $blocks
  set ::clock_tree_built $tree_built
  read_checked_sdc $::env(SDC_FILE)
  set_flow_rc
  set_dont_use_cells
  set_routing_layers -signal $::signal_layers -clock Metal2-Metal5
}

# PARASITIC ESTIMATES
# The platform's layer and wire values at sign-off's corners: sign-off
# extracts with 20 ohms on each cut of Via1 to Via4, 4 on TopVia1 and 2.2 on
# TopVia2, and times the slow corner with 1.12 times the capacitance and the
# fast corner with 0.88 times it. With the nominal values the flow's repair
# stopped 0.5 ns short of sign-off's slack on weak drivers of long wires.
# A session with one corner, as the views' are, gives {"" FACTOR}.
#
# The platform's Metal5 value is 0.086 fF/um, where the extraction of runs L21
# and T17 gives 0.147 in the lane and 0.220 in the top (scripts/rc_fit/fit.py
# on final.def and final.spef), so that global routing read a nand3_1 on
# 420 um of Metal5 at 46 fF and sign-off at 119. Each level's wire_capacitance
# (fF/um, nominal) takes the larger of the platform's value and that fit for
# every layer, and for the signal wire of placement the fit's mean over the
# routed length.
proc set_flow_rc {{corners {slow 1.12 fast 0.88}}} {
  global platform_dir wire_capacitance
  set handle [open $platform_dir/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach {corner factor} $corners {
    set which [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set layers 0
    set wires 0
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer r c]} {
        set c [expr {max($c, [dict get $wire_capacitance $layer] / 1000.0)}]
        set_layer_rc {*}$which -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
        incr layers
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind r c]} {
        if {$kind eq "signal"} {
          set c [expr {max($c, [dict get $wire_capacitance signal] / 1000.0)}]
        }
        set_wire_rc {*}$which -$kind -resistance $r -capacitance [expr {$c * $factor}]
        incr wires
      }
    }
    if {$layers != 5 || $wires != 2} {
      utl::error FLW 6 "setRC.tcl gave $layers layers and $wires wire values, not 5 and 2"
    }
    set_layer_rc {*}$which -layer TopMetal1 -capacitance [expr {[dict get $wire_capacitance TopMetal1] / 1000.0 * $factor}]
    foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
      set_layer_rc {*}$which -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# Sign-off's cut resistances in the technology, for extraction.
proc set_extraction_cuts {} {
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# A corner's parasitics from the nominal extraction: sign-off scales the
# capacitance by the SPEF's unit.
proc write_corner_spef {nominal target factor} {
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]
  if {$count != 1} {
    utl::error FLW 7 "$nominal has no *C_UNIT 1 PF line"
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

# MARGIN OBSTRUCTIONS
# A hard block keeps its routing out of the margins between its core and its
# north and south edges, so that the parent's wires along them cannot meet its
# own. Each pin keeps a corridor of 1.2 um on its layer from the edge to the
# core. Returns {layer {{x1 y1 x2 y2} ...} ...} in um for Metal1 to Metal5,
# for the given edges. On a layer without pins the north and south boxes leave
# a strip of the given width open along the edge, where the parent may land a
# via beside a pin; the west and east boxes reach the edge and the corners. A
# clearance keeps the boxes off the core's edge, where the rows' rails reach
# into the margin.
proc margin_obstructions {edges strip {clearance 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$v / double($dbu)}}] dx1 dy1 dx2 dy2
  lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$v / double($dbu)}}] cx1 cy1 cx2 cy2
  set half 0.6
  # Corridors by {layer edge}: x intervals on the north and south edges, y
  # intervals on the west and east edges.
  set corridors [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box yMax] >= [$die yMax]} {
          dict lappend corridors "$layer north" [list [expr {$x - $half}] [expr {$x + $half}]]
        } elseif {[$box yMin] <= [$die yMin]} {
          dict lappend corridors "$layer south" [list [expr {$x - $half}] [expr {$x + $half}]]
        } elseif {[$box xMin] <= [$die xMin]} {
          dict lappend corridors "$layer west" [list [expr {$y - $half}] [expr {$y + $half}]]
        } elseif {[$box xMax] >= [$die xMax]} {
          dict lappend corridors "$layer east" [list [expr {$y - $half}] [expr {$y + $half}]]
        } else {
          utl::error FLW 8 "pin [$bterm getName] is not on the die's edge"
        }
      }
    }
  }
  set result [dict create]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set pins 0
    foreach edge {north south west east} {
      set pins [expr {$pins || [dict exists $corridors "$layer $edge"]}]
    }
    set inset [expr {$pins ? 0.0 : $strip}]
    # The west and east margins take the corners; the north and south
    # margins lie between them.
    set x1 [expr {$cx1 - $clearance}]
    set y1 [expr {$cy1 - $clearance}]
    set x2 [expr {$cx2 + $clearance}]
    set y2 [expr {$cy2 + $clearance}]
    set margins [dict create \
      west  [list $dx1 $dy1 $x1 $dy2] \
      east  [list $x2 $dy1 $dx2 $dy2] \
      south [list $x1 [expr {$dy1 + $inset}] $x2 $y1] \
      north [list $x1 $y2 $x2 [expr {$dy2 - $inset}]]]
    set boxes [list]
    foreach edge $edges {
      set margin [dict get $margins $edge]
      lassign $margin left bottom right top
      set cuts [list]
      if {[dict exists $corridors "$layer $edge"]} {
        set cuts [lsort -real -index 0 [dict get $corridors "$layer $edge"]]
      }
      set along [expr {$edge in {north south}}]
      set position [expr {$along ? $left : $bottom}]
      set end [expr {$along ? $right : $top}]
      foreach cut [concat $cuts [list [list $end $end]]] {
        lassign $cut low high
        if {$low > $position} {
          if {$along} {
            lappend boxes [list $position $bottom [expr {min($low, $end)}] $top]
          } else {
            lappend boxes [list $left $position $right [expr {min($low, $end)}]]
          }
        }
        set position [expr {max($position, $high)}]
      }
    }
    dict set result $layer $boxes
  }
  return $result
}

# The platform's list: the clock gates are instantiated by the RTL alone, and
# sighold and dfrbp_2 are not to be used. buf_1 is left out too, because the
# resizer built fanout trees of it that cost 0.4 ns a level and that timing
# repair did not undo (the lane's flash_tready to its 64 skid registers).
proc set_dont_use_cells {} {
  set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# MACRO CHECKS
# Every macro is placed and fixed, inside the core, on the manufacturing grid,
# clear of the others by its halo, and with no row inside its halo. Halos are
# given in um by master: {master {x y} ...}.
proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc check_macros {halos} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  lassign [box_corners [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set macros [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $halos $master]} {
      utl::warn FLW 16 "$name: no halo is set for $master"
      incr faults
      continue
    }
    lassign [dict get $halos $master] halo_x halo_y
    lassign [box_corners [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 10 "$name is not fixed"
      incr faults
    }
    if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
      utl::warn FLW 11 "$name lies outside the core"
      incr faults
    }
    if {$x1 % $grid != 0 || $y1 % $grid != 0} {
      utl::warn FLW 12 "$name is off the manufacturing grid"
      incr faults
    }
    set keep [list [expr {$x1 - round($halo_x * $dbu)}] [expr {$y1 - round($halo_y * $dbu)}] \
      [expr {$x2 + round($halo_x * $dbu)}] [expr {$y2 + round($halo_y * $dbu)}]]
    foreach other $macros {
      if {$other ne $inst && [boxes_overlap $keep [box_corners [$other getBBox]]]} {
        utl::warn FLW 13 "$name and [$other getName] are closer than the halo"
        incr faults
      }
    }
    foreach row [$block getRows] {
      if {[boxes_overlap $keep [box_corners [$row getBBox]]]} {
        utl::warn FLW 14 "row [$row getName] lies inside the halo of $name"
        incr faults
        break
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 15 "$faults macro placement faults"
  }
  return [llength $macros]
}

# SUPPLY CONNECTIONS
proc connect_supplies {} {
  set block [ord::get_db_block]
  if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  }
  global_connect
}

# SUPPLY CHECKS
# Every supply pin of every instance is on a supply net, and both nets pass
# the grid check.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        if {$open < 10} {
          utl::warn FLW 20 "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 21 "$open unconnected supply pins"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# REPORTS
proc report_stage_timing {title {parasitics placement}} {
  estimate_parasitics -$parasitics
  puts "\n$title"
  # Setup binds at the slow corner and hold at the fast one.
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# REGISTER ARRIVALS
# The spread of the clock over the registers at the slow corner, which flat
# timing of the whole die judges against 0.8 ns.
proc register_arrivals {} {
  set arrivals [list]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![regexp {^sg13g2_(sdf|dl)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc report_register_arrivals {title} {
  set arrivals [lsort -real [register_arrivals]]
  set count [llength $arrivals]
  if {$count == 0} {
    utl::error FLW 42 "no register has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts [format "register clock arrivals, %s: %d registers, min %.3f, 1%% %.3f, mean %.3f, 99%% %.3f, max %.3f ns" \
    $title $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 100}]] $mean \
    [lindex $arrivals [expr {$count - 1 - $count / 100}]] [lindex $arrivals end]]
  return $mean
}

# CLOCK BUFFERS
# A new clock buffer on the given net, whose loads move onto its output.
proc new_clock_buffer {master name x y input {loads {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets from the branch's root (a gate's output or the clock's root)
# down through buffers.
proc branch_nets {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found [list]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $found
}

# FLASH PORT FENCE
# In the top, buffers and delay cells that repair adds between a flash port
# and its lane join the south strip's group, so that legalization keeps them
# beside the port instead of in the band.
proc fence_flash_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup flash_buffers]
  if {$group eq "NULL"} {
    return 0
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match flash* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr added
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $added
}

# IDLE BUFFERS
# Buffers whose output drives nothing, removed until none is left (spares
# aside, which are do-not-touch); on a routed
# database the wire of each one's input net goes too, for the router to lay
# again. Returns the number removed.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# REBUFFER CHAINS
# repair_timing can string a chain of single buffers on a side path and then
# fail on the path it lengthened. Chains of three or more are removed, and
# the number removed is returned.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set rebuffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      dict set rebuffers [$inst getName] $inst
    }
  }
  set chained [list]
  dict for {name inst} $rebuffers {
    set chain [list $name]
    set next $inst
    while {1} {
      set loads [list]
      foreach iterm [[[$next findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![dict exists $rebuffers [[lindex $loads 0] getName]]} {
        break
      }
      set next [lindex $loads 0]
      lappend chain [$next getName]
    }
    if {[llength $chain] >= 3} {
      lappend chained {*}$chain
    }
  }
  set chained [lsort -unique $chained]
  if {[llength $chained] > 0} {
    remove_buffers {*}[lmap name $chained {get_cells $name}]
  }
  return [llength $chained]
}
