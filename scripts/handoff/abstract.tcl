set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SESSION)
set views $::env(HANDOFF_VIEW_DIR)
source [file join [file dirname [info script]] ports.tcl]
set results [open $out/abstract_$corner.tsv w]

# PIN PLACEMENT
# {patterns side layer} of each level, as the integration notes give them.
# In the top each flash stream also lies under its own lane, a quarter of
# the width each from west to east.
set pin_plan [dict create \
  destage_lane {
    flash_* south Metal4
    * north Metal4
  } \
  destage_top {
    {clk rd_* cmd_* log_*} north Metal4
    {flash0_* flash1_* flash2_* flash3_*} south Metal4
    {bsr_* power_fault rst_n scan_* tck tdi tdo tdo_en tms trst_n} west Metal3
  }]

# Supply bars of the top, {rail layer ymin ymax}, 12 um wide at the centres
# of the notes.
set supply_bars {VDD TopMetal1 2507.36 2519.36 VSS TopMetal1 5.68 17.68}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

run_session {

  # LIBRARIES AND WRAPPER
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach ram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $sram/lef/$ram.lef
  }
  read_lef $views/$level.lef
  set cell_corner [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  read_liberty $platform/lib/$cell_corner.lib
  read_liberty $views/${level}_$corner.lib
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${level}_chip

  # CHIP
  # A die 100 um larger than the block on every side, with the block placed
  # at its centre and fixed.
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "the LEF has no macro $level"
  }
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set margin 100.0
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
  place_inst -name u_block -origin [list $margin $margin] -orientation R0 -status FIRM
  set instance [[ord::get_db_block] findInst u_block]
  if {[$instance getPlacementStatus] ne "FIRM"} {
    error "u_block is [$instance getPlacementStatus], not FIRM"
  }
  set box [$instance getBBox]
  emit block [format %.2f $width] [format %.2f $height] [format "%.2f %.2f" [microns [$box xMin]] [microns [$box yMin]]]

  if {$corner eq "slow"} {

    # PINS
    set lib_cell [get_lib_cells */$level]
    set faults [list]
    set sides [dict create]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set kind [$mterm getSigType]
      if {$kind in {POWER GROUND}} {
        continue
      }
      if {[llength [get_lib_pins -quiet */$level/$name]] != 1} {
        lappend faults "$name has no Liberty pin"
      }
      set layers [list]
      set edges [list]
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
          set edge [expr {[$shape xMin] == 0 ? "west" : [$shape xMax] == [$master getWidth] ? "east"
            : [$shape yMin] == 0 ? "south" : [$shape yMax] == [$master getHeight] ? "north" : "inside"}]
          lappend edges $edge
          set x [expr {([$shape xMin] + [$shape xMax]) / 2000.0}]
        }
      }
      set layers [lsort -unique $layers]
      set edges [lsort -unique $edges]
      if {[llength $layers] != 1 || [llength $edges] != 1} {
        lappend faults "$name has shapes on [join $layers ,] at [join $edges ,]"
        continue
      }
      set group ""
      foreach {patterns side layer} [dict get $pin_plan $level] {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set group [list $patterns $side $layer]
            break
          }
        }
        if {$group ne ""} {
          break
        }
      }
      if {$group eq ""} {
        lappend faults "$name is in no group of the pin plan"
        continue
      }
      lassign $group patterns side layer
      if {$edges ne $side || $layers ne $layer} {
        lappend faults "$name is on $layers at $edges, not on $layer at $side"
      }
      if {[regexp {^flash([0-3])_} $name -> lane] && ($x < $lane * $width / 4 || $x > ($lane + 1) * $width / 4)} {
        lappend faults "$name at x $x um is not under lane $lane"
      }
      dict lappend sides [list $patterns $side $layer] $name
    }
    foreach port [get_lib_pins */$level/*] {
      set names [get_name $port]
      if {[$port is_bus]} {
        set names [list]
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [get_name [$members next]]
        }
        $members finish
      }
      foreach name $names {
        if {$name ni {VDD VSS} && [$master findMTerm $name] eq "NULL"} {
          lappend faults "Liberty pin $name is not in the LEF"
        }
      }
    }
    dict for {group names} $sides {
      lassign $group patterns side layer
      emit pins [join $patterns " "] $side $layer [llength $names]
    }

    # SUPPLY PINS
    foreach {rail use} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $rail]
      if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        lappend faults "no $use pin $rail"
        continue
      }
      set shapes [dict create]
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          dict lappend shapes [[$shape getTechLayer] getName] \
            [list [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}] [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}]]
        }
      }
      dict for {layer boxes} $shapes {
        set widths [lsort -unique -real [lmap box $boxes {expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}}]]
        emit supply $rail $layer [llength $boxes] [join $widths ,]
      }
      if {[dict keys $shapes] ne "TopMetal1"} {
        lappend faults "$rail has shapes on [join [dict keys $shapes] ,], not on TopMetal1 alone"
      }
      if {$level eq "destage_top"} {
        foreach {bar_rail bar_layer low high} $supply_bars {
          if {$bar_rail ne $rail} {
            continue
          }
          set bars [lmap box [dict get $shapes TopMetal1] {
            expr {abs([lindex $box 1] - $low) < 0.01 && abs([lindex $box 3] - $high) < 0.01 ? $box : [continue]}
          }]
          if {[llength $bars] == 0} {
            lappend faults "$rail has no bar from y $low to $high um"
          } else {
            emit bar $rail {*}[lindex $bars 0]
          }
        }
      }
    }

    # OBSTRUCTIONS
    set obstructed [list]
    foreach shape [$master getObstructions] {
      lappend obstructed [[$shape getTechLayer] getName]
    }
    set obstructed [lsort -unique $obstructed]
    emit obstructions {*}$obstructed
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if {$layer ni $obstructed} {
        lappend faults "no obstruction on $layer"
      }
    }
    if {"TopMetal2" in $obstructed} {
      lappend faults "an obstruction on TopMetal2"
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
            lappend faults "pin [$mterm getName] on TopMetal2"
          }
        }
      }
    }
    emit lef_faults [llength $faults] {*}[lrange $faults 0 9]
  }

  # TIMING THROUGH THE BLOCK
  # Every port launched and captured at the clock's edge, to show that the
  # view times through the placed block at this corner.
  create_clock -name clk -period 8.333 [get_ports clk]
  set data_ports [get_ports -quiet * -filter "name != clk && name != tck"]
  if {[llength [get_ports -quiet tck]]} {
    create_clock -name tck -period 40.0 [get_ports tck]
    set_clock_groups -asynchronous -group clk -group tck
  }
  set_propagated_clock [all_clocks]
  set_input_delay 0.0 -clock clk [get_ports -quiet * -filter "direction == input && name != clk && name != tck"]
  set_output_delay 0.0 -clock clk [all_outputs]
  report_checks -path_delay min_max -through [get_pins u_block/*] -format full_clock_expanded -digits 3 \
    > $out/abstract_$corner.rpt
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through [get_pins u_block/*] -group_path_count 1]
    if {![llength $ends]} {
      error "no $side path through u_block"
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    emit timing $side [format %.4f [expr {$worst * 1e9}]]
  }

}
