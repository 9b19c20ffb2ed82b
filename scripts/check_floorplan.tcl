set level $::env(LEVEL)
# CHECK_DB names another database than the level's placed one.
set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/placed.odb"}]
if {![file exists $db_path]} {
  puts "FAIL database: $db_path does not exist"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc macros_of {block pattern} {
  set found [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Standard cells and macros of a block, fill and decap aside, in um2.
proc content_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# TARGETS
# Halos in um by master. A RAM keeps 40 um on its pin edge and 20 um beside
# it; a lane keeps two rows above and below, and its channels stay plain.
set halos {
  RM_IHPSG13_2P_512x32_c2_bm_bist {20 40}
  RM_IHPSG13_1P_256x48_c2_bm_bist {20 40}
  RM_IHPSG13_1P_256x32_c2_bm_bist {20 40}
  destage_lane {16 7.56}
}
# The die of the top is to be 56% full once routed, counted with the lanes'
# cells and RAMs. The clock trees, hold buffers and repair after placement
# added 15% to the lane's placed area in its first full run, so the lane
# stands at 50 to 56% at placement and the top, whose band is spread, at 45
# to 52%.
set utilization_range [dict get {destage_lane {50.0 56.0} destage_top {45.0 52.0}} $level]
set channel_rows_min 80.0
set lane_channel_max 40.0

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set content 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "destage_lane"} {
    continue
  }
  if {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set content [expr {$content + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set lanes [macros_of $block destage_lane]
if {[llength $lanes] > 0} {
  set lane_db_path [file join [file dirname $db_path] .. destage_lane placed.odb]
  if {![file exists $lane_db_path]} {
    result utilization 0 "the lane's $lane_db_path is needed to count its cells"
  } else {
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $lane_db_path
    set lane_content [content_area [[$lane_db getChip] getBlock]]
    set content [expr {$content + [llength $lanes] * $lane_content}]
  }
}
set utilization [expr {100 * $content / $core_area}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of a %.0f um2 core (target %s to %s%% at placement)" $utilization $core_area $low $high]

# KEEP-OUTS
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
set rows_inside 0
set unknown [list]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![dict exists $halos $master]} {
    lappend unknown $master
    continue
  }
  lassign [dict get $halos $master] halo_x halo_y
  lassign [corners [$macro getBBox]] x1 y1 x2 y2
  set keep [list [expr {$x1 - round($halo_x * $dbu)}] [expr {$y1 - round($halo_y * $dbu)}] \
    [expr {$x2 + round($halo_x * $dbu)}] [expr {$y2 + round($halo_y * $dbu)}]]
  foreach row [$block getRows] {
    if {[overlap $keep [corners [$row getBBox]]]} {
      incr rows_inside
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlap $keep [corners [$inst getBBox]]]} {
      incr intruders
    }
  }
}
result keep-outs [expr {$intruders == 0 && $rows_inside == 0 && [llength $unknown] == 0}] \
  "$intruders cells and $rows_inside rows inside macro halos[expr {[llength $unknown] ? ", no halo for [lsort -unique $unknown]" : ""}]"

# PIN SIDES
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}
if {$level eq "destage_lane"} {
  set sides {flash_* south * north}
} else {
  set sides {
    rd_* north clk north cmd_* north log_* north flash* south
    tck west tms west tdi west trst_n west tdo west tdo_en west bsr_* west scan_* west
    power_fault west rst_n west
  }
}
set misplaced [list]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend misplaced "$name ($side, not $expected)"
  }
}
# In the top, clk stands in the middle tenth of the north edge, cmd_ and log_
# east of the read port, and each flash stream under its own lane.
if {$level eq "destage_top"} {
  proc pin_x {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs([pin_x $block clk] - $middle) > [$die dx] / 20} {
    lappend misplaced "clk (off the middle of the north edge)"
  }
  set read_east 0
  foreach bterm [$block getBTerms] {
    if {[string match rd_* [$bterm getName]]} {
      set read_east [expr {max($read_east, [pin_x $block [$bterm getName]])}]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(cmd|log)_} $name] && [pin_x $block $name] <= $read_east} {
      lappend misplaced "$name (west of the read port)"
    }
    if {[regexp {^flash(\d)_} $name -> index]} {
      set lane [lindex $lanes $index]
      set x [pin_x $block $name]
      if {$lane eq "" || $x < [[$lane getBBox] xMin] || $x > [[$lane getBBox] xMax]} {
        lappend misplaced "$name (not under u_lane$index)"
      }
    }
  }
}
result pin-sides [expr {[llength $misplaced] == 0 && $unplaced == 0}] \
  "[llength $misplaced] misplaced, $unplaced unplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 5] {, }]" : ""}]"

# MACRO ORIENTATION
# Every RAM's pins lie on the south edge of its unrotated view, so R0 faces
# south and MX north. In the lane each pair's pin edges face each other
# across its channel (P: RAMs 0 and 1, Q: RAMs 2 and 3); in the top every RAM
# stands flush with the north edge facing south, and the lanes stand upright.
proc pin_edge {inst} {
  return [dict get {R0 south MX north MY south R180 north} [$inst getOrient]]
}
set orientation_faults [list]
set channels [list]
if {$level eq "destage_lane"} {
  set rams [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
  if {[llength $rams] != 4} {
    lappend orientation_faults "[llength $rams] parity RAMs"
  } else {
    foreach {upper lower} $rams pair {P Q} {
      if {[[$upper getBBox] yMin] < [[$lower getBBox] yMax]} {
        lassign [list $lower $upper] upper lower
      }
      if {[pin_edge $upper] ne "south" || [pin_edge $lower] ne "north"} {
        lappend orientation_faults "$pair pair: pins [pin_edge $upper] and [pin_edge $lower]"
      }
      lappend channels $pair $lower $upper
    }
  }
} else {
  foreach ram [macros_of $block RM_IHPSG13_1P_*] {
    if {[pin_edge $ram] ne "south" || [[$ram getBBox] yMax] != [$core yMax]} {
      lappend orientation_faults "[$ram getName] faces [pin_edge $ram] or is not flush north"
    }
  }
  foreach lane $lanes index {0 1 2 3} {
    if {$lane eq "" || [$lane getOrient] ne "R0" || [$lane getName] ne "u_lane$index"} {
      lappend orientation_faults "lane $index"
    }
  }
  set lane_x [lmap lane $lanes {[$lane getBBox] xMin}]
  if {$lane_x ne [lsort -integer $lane_x]} {
    lappend orientation_faults "lanes not in order from west to east"
  }
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set west [[lindex $lanes [expr {$index - 1}]] getBBox]
    set east [[lindex $lanes $index] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {$gap < 0 || $gap > $lane_channel_max} {
      lappend orientation_faults "channel of $gap um before u_lane$index"
    }
  }
}
result macro-placement [expr {[llength $orientation_faults] == 0}] \
  [expr {[llength $orientation_faults] ? [join $orientation_faults {, }] : "[llength $macros] macros"}]

# PIN CHANNELS
# At least 80 um of rows between the halos of each facing pair.
if {$level eq "destage_lane"} {
  foreach {pair lower upper} $channels {
    set x1 [[$lower getBBox] xMin]
    set x2 [[$lower getBBox] xMax]
    set y1 [[$lower getBBox] yMax]
    set y2 [[$upper getBBox] yMin]
    set levels [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMax] - [$box xMin] >= 0.9 * ($x2 - $x1)} {
        dict set levels [$box yMin] [$box dy]
      }
    }
    set height 0.0
    dict for {y dy} $levels {
      set height [expr {$height + [um $dy]}]
    }
    result "channel $pair" [expr {$height >= $channel_rows_min}] \
      [format "%.1f um of rows in a %.1f um channel" $height [um [expr {$y2 - $y1}]]]
  }
}

# ROUTING LAYERS
# The flow routes the lane's signals on Metal2 to Metal5 and the top's on
# Metal2 to TopMetal1, and clocks on Metal2 to Metal5 at both levels, as the
# level's entry in flow/common/procs.tcl sets them and the track and stage
# scripts apply them. Signal pins are on Metal2 to Metal5, supply straps on
# Metal1, Metal4 (the RAMs' pins), Metal5 and TopMetal1, supply pins on
# TopMetal1, and nothing is on TopMetal2, which belongs to the chip.
set layer_faults [list]
set expected_signal_layers [dict get {destage_lane Metal2-Metal5 destage_top Metal2-TopMetal1} $level]
set handle [open flow/common/procs.tcl]
set procs_text [read $handle]
close $handle
set level_entry ""
set entry_start [string first "\n  $level \{" $procs_text]
if {$entry_start >= 0} {
  set level_entry [string range $procs_text $entry_start [string first "\n  \}" $procs_text $entry_start]]
}
if {![regexp -line {^\s*set signal_layers (\S+)$} $level_entry -> signal_layers] || $signal_layers ne $expected_signal_layers} {
  lappend layer_faults "the flow does not route $level's signals on $expected_signal_layers"
}
set handle [open flow/common/tracks.tcl]
set tracks_text [read $handle]
close $handle
foreach {name text} [list flow/common/tracks.tcl $tracks_text flow/common/procs.tcl $procs_text] {
  if {![regexp -line {^\s*set_routing_layers -signal \$::signal_layers -clock Metal2-Metal5$} $text]} {
    lappend layer_faults "$name does not apply the level's signal layers with clocks on Metal2 to Metal5"
  }
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] eq "SIGNAL" && $layer ni $signal_layers} {
        lappend layer_faults "pin [$bterm getName] on $layer"
      } elseif {[$bterm getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} {
        lappend layer_faults "supply pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {Metal1 Metal4 Metal5 TopMetal1}} {
        lappend layer_faults "[$net getName] strap on $layer"
      }
    }
  }
}
result routing-layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lsort -unique [lrange $layer_faults 0 5]] {, }] : "signals $expected_signal_layers, signal pins Metal2 to Metal5, supply pins on TopMetal1"}]

# SCAN FLOPS
# Every flop is a scan flop but the first stage of each synchronizer (meta)
# and, in the top, the TAP, whose clock comes from tck.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    set net [$input getNet]
  }
  return ""
}
set scan 0
set kept 0
set wrong [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set first_stage [regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} $name]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    if {$first_stage} {
      lappend wrong "$name (a synchronizer's first stage is scanned)"
    }
  } elseif {[string match sg13g2_df* $master]} {
    if {$first_stage || [clock_source [$inst findITerm CLK]] eq "tck"} {
      incr kept
    } else {
      lappend wrong "$name ($master)"
    }
  }
}
result scan-flops [expr {[llength $wrong] == 0 && $scan > 0}] \
  "$scan scan flops, $kept plain by rule, [llength $wrong] wrong[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures of the checks above"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
