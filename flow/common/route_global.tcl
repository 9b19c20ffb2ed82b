source flow/common/procs.tcl
open_stage 4_spares 1
set block [ord::get_db_block]

# GLOBAL ROUTE
# Metal2 carries the cell pins and Metal3 much of the pin traffic, so they
# keep more room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-TopMetal1 $upper_adjustment
global_route -congestion_report_file $build_dir/logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "global route before repair" global_routing
report_register_arrivals "global route"

# REPAIR
# Sign-off reads the typical corner too, whose slew and capacitance limits at
# the RAMs' pins are a fifth below the slow corner's: repair keeps that margin.
# The estimates carry sign-off's corner scales (set_flow_rc).
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.2 -repair_tns 100
puts "rebuffer chains: [remove_rebuffer_chains] buffers removed"
repair_design -slew_margin 25 -cap_margin 25
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 15
repair_design -slew_margin 25 -cap_margin 25
puts "flash port buffers fenced: [fence_flash_buffers]"
detailed_placement

# RAM INPUT ANTENNAS
# A RAM's input gates join its pin on Metal3 inside the macro. The strict
# antenna deck found two of them in the top of run T17 at a ratio of 241.7
# from Metal4 up, on address nets that design repair's repeaters drove over
# long wires, where check_antennas counts the driver that only a higher metal
# joins. A wire of 200 um on one layer reaches the limit of 200 on such a
# gate, so each RAM input of the top whose driver stands over 150 um away gets
# a diode beside its pin. The lane's stacked RAMs are left alone: its 139 such
# diodes crowded the channels between them, and the detailed route left 29 to
# 60 shorts of address nets against the RAMs' Metal5 straps there, where the
# lane of run L21, without them, had passed the strict deck.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ram_diodes 0
foreach inst [$block getInsts] {
  if {[llength $blocks] == 0 || [lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found driver_x driver_y
        set far [expr {abs($driver_x - $x) + abs($driver_y - $y) > 150 * [$block getDbUnitsPerMicron]}]
      }
    }
    foreach bterm [$net getBTerms] {
      set far 1
    }
    if {!$far} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "ram_antenna_$ram_diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ram_diodes
  }
}
connect_supplies
detailed_placement
puts "RAM input antennas: $ram_diodes diodes"

# INPUT ANTENNAS
# The lane's inputs are driven from the top, whose wires reach its pins on
# Metal4 and above. The strict antenna deck found a gate inside lane 2 of run
# T19 at a ratio of 222.2 from Metal4 up (220 allowed), at an input of the
# read data bus, although the top had put a diode within 20 um of that pin:
# the top's router had joined its diode through a higher metal. So each signal
# input of the lane but its clock gets a diode of its own, beside the input
# gate nearest to the pin, for the lane's own wires to join.
if {[llength $blocks] == 0 && $::env(LEVEL) eq "destage_lane"} {
  set input_diodes 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" \
          || [$bterm getName] eq "clk" || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
        set diode_x $x
        set diode_y $y
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "input_antenna_$input_diodes"]
    $diode setLocation $diode_x $diode_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr input_diodes
  }
  connect_supplies
  detailed_placement
  puts "input antennas: $input_diodes diodes"
}

# BLOCK ANTENNAS
# The lane's abstract carries no antenna values, so a net that crosses its
# edge can break the rule in the GDS while check_antennas passes. Each lane
# input, and each gate that a lane drives, gets a diode beside it. They are
# placed after repair: placed before global routing, they kept the resizer
# from buffering those nets, and the buses to the lanes ran 3 mm from single
# registers (928 fF against 600 at sign-off).
# Diodes at the lanes' south pins and under them join the south strip's
# fence; outside it, the legalizer moved them and the cells in their way up
# to 2.2 mm.
if {[llength $blocks] > 0} {
  set diodes 0
  set strip_group [$block findGroup flash_buffers]
  set strip_top -1
  if {$strip_group ne "NULL"} {
    foreach box [[$strip_group getRegion] getBoundaries] {
      set strip_top [expr {max($strip_top, [$box yMax])}]
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $blocks [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set targets [list]
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        if {!$found} {
          set box [[$target getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        set diode [odb::dbInst_create $block $diode_master "block_antenna_$diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        if {$y < $strip_top + 10 * [$block getDbUnitsPerMicron]} {
          $strip_group addInst $diode
        }
        incr diodes
      }
    }
  }
  connect_supplies
  detailed_placement
  puts "block antennas: $diodes diodes, [llength [$strip_group getInsts]] cells in the south strip's fence"
}

global_route -end_incremental -congestion_report_file $build_dir/logs/congestion_repair.rpt

# SETUP AFTER LEGALIZATION
# Legalizing the hold buffers, about 1,300 in the lane, moved cells up to
# 280 um, and the lane's slack fell from +0.084 ns after repair to -0.823 ns.
# Within the incremental route the resizer still read the moved cells' old
# wires, so a second round starts from the routed estimate.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/logs/congestion_recovery.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# CHECKS
connect_supplies
check_supplies
report_clock_skew -digits 3
report_stage_timing "global route" global_routing

save_stage 5_1_groute
