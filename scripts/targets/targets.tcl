package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
set passes 0
set skipped 0

proc result {status name detail} {
  puts [format "%-4s %-15s %s" $status $name $detail]
  switch $status {
    PASS { incr ::passes }
    FAIL { incr ::failures }
    default { incr ::skipped }
  }
}

# Runs one check in a scope of its own. The body returns {passed detail}; an
# error fails the check.
proc item {name body} {
  foreach level {lane top} {
    if {[regexp "\\\$$level\\M" $body] && [set ::$level] eq ""} {
      result FAIL $name "no $level database"
      return
    }
  }
  if {[catch {apply [list {} "global lane top\n$body"]} outcome]} {
    result FAIL $name "could not be checked: [lindex [split $outcome \n] 0]"
    return
  }
  lassign $outcome passed detail
  result [expr {$passed ? "PASS" : "FAIL"}] $name $detail
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area {block master} {
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Fill, decap and tap cells are left out of every cell count.
proc kind {master} {
  if {[$master getName] eq "destage_lane"} {
    return lane
  }
  if {[$master isBlock]} {
    return ram
  }
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
      || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    return physical
  }
  return cell
}

# {cell area, RAM area, RAM count, hold buffer count, hold buffer area} of a block's own instances
set contents [dict create]
proc content {block} {
  if {[dict exists $::contents $block]} {
    return [dict get $::contents $block]
  }
  set totals [dict create cell 0.0 ram 0.0 rams 0 holds 0 hold 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind $master]
    if {$kind eq "cell"} {
      dict set totals cell [expr {[dict get $totals cell] + [area $block $master]}]
      if {[string match hold* [$inst getName]]} {
        dict incr totals holds
        dict set totals hold [expr {[dict get $totals hold] + [area $block $master]}]
      }
    } elseif {$kind eq "ram"} {
      dict set totals ram [expr {[dict get $totals ram] + [area $block $master]}]
      dict incr totals rams
    }
  }
  dict set ::contents $block $totals
  return $totals
}

proc box_area {block box} {
  return [expr {[um $block [expr {[$box xMax] - [$box xMin]}]] * [um $block [expr {[$box yMax] - [$box yMin]}]]}]
}

proc lanes_of {block} {
  set found [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "destage_lane"} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# DATABASES
set lane_db_path [setting TARGETS_LANE_DB build/destage_lane/final.odb]
set top_db_path [setting TARGETS_TOP_DB build/destage_top/final.odb]
set lane ""
set top ""
foreach {level path} [list lane $lane_db_path top $top_db_path] {
  if {![file readable $path]} {
    result FAIL database "$path is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    result FAIL database "$path cannot be read: $message"
    continue
  }
  set $level [[$db getChip] getBlock]
}
foreach {level name} {lane destage_lane top destage_top} {
  if {[set $level] ne "" && [[set $level] getName] ne $name} {
    result FAIL database "[set ${level}_db_path] holds [[set $level] getName], not $name"
    set $level ""
  }
}

# UTILIZATION
# All standard cells of every level and all RAMs over the top's core.
item utilization {
  set lanes [lanes_of $top]
  set lane_content [content $lane]
  set top_content [content $top]
  set count [llength $lanes]
  set cells [expr {[dict get $top_content cell] + $count * [dict get $lane_content cell]}]
  set rams [expr {[dict get $top_content ram] + $count * [dict get $lane_content ram]}]
  set ram_count [expr {[dict get $top_content rams] + $count * [dict get $lane_content rams]}]
  set core [$top getCoreArea]
  set core_area [box_area $top $core]
  set whole [expr {100 * ($cells + $rams) / $core_area}]
  set lane_share [expr {100 * ([dict get $lane_content cell] + [dict get $lane_content ram]) / [box_area $lane [$lane getCoreArea]]}]
  set outside $core_area
  foreach inst $lanes {
    set outside [expr {$outside - [box_area $top [$inst getBBox]]}]
  }
  set top_share [expr {100 * ([dict get $top_content cell] + [dict get $top_content ram]) / $outside}]
  list [expr {$whole >= 55.0 && $whole <= 57.0 && $ram_count == 19}] [format \
    "%.2f%% of a %.0f um2 core (55 to 57%%): %.0f um2 of cells and %d RAMs (%.0f um2); lane's own %.2f%% of its core, top's own %.2f%% of its core outside the lanes" \
    $whole $core_area $cells $ram_count $rams $lane_share $top_share]
}

# OUTLINE
item outline {
  set die [$top getDieArea]
  set width [um $top [$die dx]]
  set height [um $top [$die dy]]
  set ratio [expr {max($width, $height) / min($width, $height)}]
  set rectangle [[$top getDieAreaPolygon] isRect]
  list [expr {$rectangle && $ratio >= 1.5 && $ratio <= 1.7}] [format \
    "%s %.2f x %.2f um, %.3f mm2, %.3f:1 (1.5 to 1.7)" \
    [expr {$rectangle ? "rectangle" : "polygon"}] $width $height [expr {$width * $height / 1e6}] $ratio]
}

item lanes {
  set lanes [lanes_of $top]
  set faults [list]
  set names [lmap inst $lanes {$inst getName}]
  if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    lappend faults "west to east: $names"
  }
  set widths [list]
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set west [[lindex $lanes [expr {$index - 1}]] getBBox]
    set east [[lindex $lanes $index] getBBox]
    if {[$west yMin] != [$east yMin] || [$west yMax] != [$east yMax]} {
      lappend faults "[[lindex $lanes $index] getName] not level with its west neighbour"
    }
    set gap [um $top [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.2f $gap]
    if {$gap < 0 || $gap > 40.0} {
      lappend faults [format "channel of %.2f um west of %s" $gap [[lindex $lanes $index] getName]]
    }
    set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    set rows 0
    foreach row [$top getRows] {
      set box [$row getBBox]
      if {[$box xMin] < [lindex $channel 2] && [$box xMax] > [lindex $channel 0]
          && [$box yMin] < [lindex $channel 3] && [$box yMax] > [lindex $channel 1]} {
        incr rows
      }
    }
    set cells 0
    foreach inst [$top getInsts] {
      set box [$inst getBBox]
      if {[kind [$inst getMaster]] eq "cell" && [$box xMin] < [lindex $channel 2] && [$box xMax] > [lindex $channel 0]
          && [$box yMin] < [lindex $channel 3] && [$box yMax] > [lindex $channel 1]} {
        incr cells
      }
    }
    if {$rows || $cells} {
      lappend faults "channel west of [[lindex $lanes $index] getName] holds $rows rows and $cells cells"
    }
  }
  list [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {, }] \
    : "four lanes level, west to east, channels [join $widths {, }] um (at most 40, plain)"}]
}

# PIN EDGES
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc pin_side {block box} {
  set die [$block getDieArea]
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

proc pin_x {block name} {
  set box [pin_box [$block findBTerm $name]]
  return [um $block [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}

item pins-top {
  set sides {
    clk north rd_* north cmd_* north log_* north flash* south
    tck west tms west tdi west trst_n west tdo west tdo_en west bsr_* west scan_* west
    power_fault west rst_n west
  }
  set faults [list]
  set counts [dict create north 0 south 0 west 0 east 0 inside 0]
  set lanes [lanes_of $top]
  set band [um $top [tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] yMax}]]]
  # clk within a twentieth of the die's width of the middle, as in the floorplan check
  set clock_x [pin_x $top clk]
  set middle [um $top [expr {([[$top getDieArea] xMin] + [[$top getDieArea] xMax]) / 2.0}]]
  if {abs($clock_x - $middle) > [um $top [[$top getDieArea] dx]] / 20.0} {
    lappend faults [format "clk %.1f um from the middle" [expr {$clock_x - $middle}]]
  }
  set worst_flash 0.0
  foreach bterm [$top getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend faults "$name unplaced"
      continue
    }
    set side [pin_side $top $box]
    dict incr counts $side
    set expected none
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$side ne $expected} {
      lappend faults "$name on $side, not $expected"
      continue
    }
    set x [pin_x $top $name]
    set y [um $top [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[string match rd_* $name] && abs($x - $clock_x) > 700.0} {
      lappend faults [format "%s %.1f um from clk" $name [expr {$x - $clock_x}]]
    }
    if {[regexp {^(cmd|log)_} $name] && ($x - $clock_x < 720.0 || $x - $clock_x > 1200.0)} {
      lappend faults [format "%s %.1f um east of clk" $name [expr {$x - $clock_x}]]
    }
    if {$expected eq "west" && $y < $band} {
      lappend faults [format "%s at y %.1f, below the band" $name $y]
    }
    if {[regexp {^flash(\d)_(.*)$} $name -> index rest]} {
      set inst [lindex $lanes $index]
      set lane_pin [$lane findBTerm flash_$rest]
      if {$inst eq "" || $lane_pin eq "NULL"} {
        lappend faults "$name has no lane pin flash_$rest in u_lane$index"
        continue
      }
      set lane_box [pin_box $lane_pin]
      set lane_x [expr {[um $top [lindex [$inst getLocation] 0]] + [um $lane [expr {([$lane_box xMin] + [$lane_box xMax]) / 2.0 - [[$lane getDieArea] xMin]}]]}]
      # Straight under means within 5 um, a few routing tracks.
      set offset [expr {$x - $lane_x}]
      set worst_flash [expr {max($worst_flash, abs($offset))}]
      if {abs($offset) > 5.0} {
        lappend faults [format "%s %.2f um off u_lane%d/flash_%s" $name $offset $index $rest]
      }
    }
  }
  set wanted [dict create north 395 south 284 west 79 east 0 inside 0]
  dict for {side count} $wanted {
    if {[dict get $counts $side] != $count} {
      lappend faults "[dict get $counts $side] pins $side, not $count"
    }
  }
  list [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 5] {, }]" \
    : [format "north %d, south %d, west %d, east 0; flash pins within %.2f um of the lanes' own" \
      [dict get $counts north] [dict get $counts south] [dict get $counts west] $worst_flash]}]
}

item pins-lane {
  set faults [list]
  set counts [dict create north 0 south 0 west 0 east 0 inside 0]
  set read_x [dict create]
  foreach bterm [$lane getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend faults "$name unplaced"
      continue
    }
    set side [pin_side $lane $box]
    dict incr counts $side
    set expected [expr {[string match flash_* $name] ? "south" : "north"}]
    if {$side ne $expected} {
      lappend faults "$name on $side, not $expected"
    }
    if {[regexp {^rdat_data\[(\d+)\]$} $name -> bit]} {
      dict set read_x $bit [pin_x $lane $name]
    }
  }
  set previous -1e9
  for {set bit 0} {$bit < 256} {incr bit} {
    if {![dict exists $read_x $bit]} {
      lappend faults "rdat_data\[$bit\] missing"
      break
    }
    if {[dict get $read_x $bit] <= $previous} {
      lappend faults "rdat_data\[$bit\] west of bit [expr {$bit - 1}]"
      break
    }
    set previous [dict get $read_x $bit]
  }
  list [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 5] {, }]" \
    : "flash pins south ([dict get $counts south]), others north ([dict get $counts north]), rdat_data in bit order"}]
}

# HOLD BUFFERS
# The resizer names its hold buffers hold*.
proc hold_buffers {block} {
  set totals [content $block]
  set share [expr {100 * [dict get $totals hold] / [dict get $totals cell]}]
  list [expr {$share < 10.0}] [format "%d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells (under 10%%)" \
    [dict get $totals holds] [dict get $totals hold] $share [dict get $totals cell]]
}
item hold-lane {hold_buffers $lane}
item hold-top {hold_buffers $top}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chains.tcl]

# IR DROP
source [file join [file dirname [info script]] ir_drop.tcl]

# CLOCK-PATH SLEW
set constraints [setting TARGETS_CONSTRAINTS constraints]
set limits [list]
foreach file [lsort [glob -nocomplain $constraints/*.sdc]] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach line [split [regsub -all {\\\n} $text {  }] \n] {
    regsub {(^|;)\s*#.*$} $line {} line
    if {[regexp {\mset_max_transition\M} $line] && [regexp -- {-clock_path\M} $line]} {
      lappend limits $file
    }
  }
}
set limits [lsort -unique $limits]
if {[llength [glob -nocomplain $constraints/*.sdc]] == 0} {
  result FAIL clock-slew "no SDC found in $constraints"
} elseif {[llength $limits] == 0} {
  result N/A clock-slew "no SDC in $constraints sets set_max_transition -clock_path, so no clock-path slew limit applies beyond sign-off's own clock-pin slew check"
} else {
  result FAIL clock-slew "set_max_transition -clock_path in [join $limits {, }], and this script does not measure clock-path slew"
}

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

if {$failures} {
  puts "TARGETS FAILED: $failures of [expr {$failures + $passes}] checks"
  exit 1
}
puts "TARGETS PASSED: $passes checks, $skipped not applicable"
