set spare_reach_limit 150.0                     ;# um from a register to a group's centroid
set spare_pattern {^spare_(\d+)_(\w+)$}
set register_pattern {^sg13g2_(s?dfrbp|dllrq)}

# A level's spare groups as {index {kind instance ...}}, from the names that
# the spare stage gives.
set spare_survey [dict create]
proc spare_groups {block} {
  if {[dict exists $::spare_survey $block]} {
    return [dict get $::spare_survey $block]
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $::spare_pattern [$inst getName] -> index kind]} {
      dict lappend groups [scan $index %d] $kind $inst
    }
  }
  dict set ::spare_survey $block $groups
  return $groups
}

proc is_spare {inst} {
  return [regexp $::spare_pattern [$inst getName]]
}

# COUNT AND AREA
# The share is of the level's standard-cell instances with the spares, and
# leaves out fill, decap, tap, end and antenna cells. The area is given within
# the cell area of the utilization and hold lines, which holds the antenna
# cells too.
proc spare_cells {level block} {
  global lane
  set groups [spare_groups $block]
  if {[dict size $groups] == 0} {
    return [list 0 "no spare cells (spare_NN_KIND) in the $level"]
  }
  set faults [list]
  set indices [lsort -integer [dict keys $groups]]
  for {set index 0} {$index <= [lindex $indices end]} {incr index} {
    if {![dict exists $groups $index]} {
      lappend faults [format "spare_%02d missing" $index]
    }
  }
  set kinds [dict create]
  dict for {index members} $groups {
    foreach {kind inst} $members {
      dict set kinds $kind 1
    }
  }
  dict for {index members} $groups {
    set lacking [list]
    foreach kind [lsort [dict keys $kinds]] {
      if {![dict exists $members $kind]} {
        lappend lacking $kind
      }
    }
    if {[llength $lacking]} {
      lappend faults [format "spare_%02d lacks %s" $index [join $lacking {, }]]
    }
  }

  set masters [dict create]
  set spare_count 0
  set spare_area 0.0
  dict for {index members} $groups {
    foreach {kind inst} $members {
      set master [$inst getMaster]
      dict incr masters [$master getName]
      incr spare_count
      set spare_area [expr {$spare_area + [area $block $master]}]
    }
  }
  set cells 0
  set antenna_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[kind $master] ne "cell"} {
      continue
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set antenna_area [expr {$antenna_area + [area $block $master]}]
    } else {
      incr cells
    }
  }
  set cell_area [dict get [content $block] cell]
  set logic_area [expr {$cell_area - $spare_area - $antenna_area}]
  set mix [join [lmap master [lsort [dict keys $masters]] {format "%d %s" [dict get $masters $master] $master}] {, }]
  set detail [format "%d groups, %d cells (%s), %.2f%% of the %d standard cells with the spares, not counting fill, decap, tap, end and antenna cells; %.0f um2 of the %.0f um2 of cells (logic %.0f um2, antenna cells %.0f um2)" \
    [dict size $groups] $spare_count $mix [expr {100.0 * $spare_count / $cells}] $cells \
    $spare_area $cell_area $logic_area $antenna_area]

  # The whole die's figure counts every lane's spares, as utilization does.
  if {$level eq "top" && $lane ne ""} {
    set lane_spares 0.0
    dict for {index members} [spare_groups $lane] {
      foreach {kind inst} $members {
        set lane_spares [expr {$lane_spares + [area $lane [$inst getMaster]]}]
      }
    }
    set count [llength [lanes_of $block]]
    set all_cells [expr {$cell_area + $count * [dict get [content $lane] cell]}]
    append detail [format "; with the lanes' own, %.0f um2 of the %.0f um2 of cells in utilization" \
      [expr {$spare_area + $count * $lane_spares}] $all_cells]
  }
  log_faults $faults
  if {[llength $faults]} {
    return [list 0 "[llength $faults] faults: [join [lrange $faults 0 4] {, }]; $detail"]
  }
  list 1 $detail
}

# REACH
# Each register of the level's own logic against the nearest group's
# centroid, taken from its members' centres as the spare stage does.
proc spare_centroids {block} {
  set centroids [dict create]
  dict for {index members} [spare_groups $block] {
    set sum_x 0.0
    set sum_y 0.0
    foreach {kind inst} $members {
      lassign [center $block $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [expr {[llength $members] / 2}]
    dict set centroids $index [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  return $centroids
}

proc spare_reach {level block} {
  set centroids [spare_centroids $block]
  if {[dict size $centroids] == 0} {
    return [list 0 "no spare groups in the $level"]
  }
  set registers 0
  set worst -1.0
  foreach inst [$block getInsts] {
    if {![regexp $::register_pattern [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    incr registers
    lassign [center $block $inst] x y
    set nearest Inf
    dict for {index centroid} $centroids {
      set distance [expr {hypot($x - [lindex $centroid 0], $y - [lindex $centroid 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set group $index
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest [list [string map {\\ {}} [$inst getName]] $group]
    }
  }
  if {$registers == 0} {
    error "no register in the $level"
  }
  lassign $farthest name group
  list [expr {$worst <= $::spare_reach_limit}] [format \
    "%d registers, the farthest %.1f um from a group's centroid (at most %.0f): %s, nearest spare_%02d of %d groups" \
    $registers $worst $::spare_reach_limit $name $group [dict size $centroids]]
}

# TIES AND CHAINS
# Every spare output is open, apart from the low ties of the group, whose nets
# reach spares only. Every spare input is on a tie cell's net, and no spare
# flop has its clock pin on a clock net or stands in the level's chain list.
# A spare that the metal-only ECO stage used is named in the level's
# operations (eco_operations.tcl, TARGETS_LANE_ECO and TARGETS_TOP_ECO): its
# pins may carry the revision's nets and its flop a clock, but it stays off the
# chains. A spare that is wired and not named there is a fault, and so is a
# named one that the level lacks. A level built without the stage has no
# operations file, and then every spare must be tied.
proc eco_used_spares {level block} {
  set path [setting TARGETS_[string toupper $level]_ECO build/destage_$level/eco_operations.tcl]
  set used [dict create]
  if {![file exists $path]} {
    return [list $used "no ECO operations ($path)"]
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^eco_connect \{([^\}]+)\}} $line -> name] && [regexp $::spare_pattern $name]} {
      dict set used $name 1
    }
  }
  close $handle
  list $used "[dict size $used] used by the ECO operations in $path"
}

proc spare_ties {level block} {
  if {$::scan_error ne ""} {
    error "no readable chain lists: $::scan_error"
  }
  lassign [eco_used_spares $level $block] used used_text
  set chained [dict create]
  dict for {index chain} [set ::${level}_chains] {
    foreach element [dict get $chain elements] {
      lassign $element kind name
      if {$kind ne "block"} {
        dict set chained [string map {\\ {}} $name] $index
      }
    }
  }
  set clock_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![is_spare [$iterm getInst]]} {
        dict set clock_nets [$net getName] 1
        break
      }
    }
  }

  set faults [list]
  set groups [spare_groups $block]
  set inputs 0
  set ties 0
  set flops 0
  dict for {index members} $groups {
    foreach {kind inst} $members {
      set name [$inst getName]
      if {[dict exists $used $name]} {
        dict set used $name 2
        if {[regexp $::register_pattern [[$inst getMaster] getName]] && [dict exists $chained $name]} {
          lappend faults "$name on $level chain [dict get $chained $name]"
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net eq "NULL"} {
            continue
          }
          if {![string match tie_* $kind]} {
            lappend faults "$name/$pin drives [$net getName]"
            continue
          }
          incr ties
          foreach other [$net getITerms] {
            if {![is_spare [$other getInst]]} {
              lappend faults "$name/$pin reaches [[$other getInst] getName]/[[$other getMTerm] getName]"
            }
          }
          if {[llength [$net getBTerms]]} {
            lappend faults "$name/$pin reaches a port"
          }
        } elseif {[$iterm isInputSignal]} {
          incr inputs
          if {$net eq "NULL"} {
            lappend faults "$name/$pin open"
            continue
          }
          set drivers [list]
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend drivers [[[$other getInst] getMaster] getName]
            }
          }
          if {[llength $drivers] != 1 || ![regexp {^sg13g2_tie(lo|hi)$} [lindex $drivers 0]]
              || [llength [$net getBTerms]]} {
            lappend faults "$name/$pin on [$net getName], not a tie cell's net"
          }
        }
      }
      if {![regexp $::register_pattern [[$inst getMaster] getName]]} {
        continue
      }
      incr flops
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} {
        lappend faults "$name has no CLK pin"
      } elseif {[$clock getNet] ne "NULL" && [dict exists $clock_nets [[$clock getNet] getName]]} {
        lappend faults "$name/CLK on clock net [[$clock getNet] getName]"
      }
      if {[dict exists $chained $name]} {
        lappend faults "$name on $level chain [dict get $chained $name]"
      }
    }
  }
  if {[dict size $groups] == 0} {
    lappend faults "no spare cells in the $level"
  }
  dict for {name state} $used {
    if {$state != 2} {
      lappend faults "$name in the ECO operations is no spare of the $level"
    }
  }
  log_faults $faults
  list [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {, }]" \
    : "spares $used_text; of the others, every output open but the $ties low ties', $inputs inputs on tie cells' nets, $flops flops off the clock nets; no spare flop on the $level's chains"}]
}

foreach level {lane top} {
  item spares-$level "spare_cells $level \$$level"
  item spare-dist-$level "spare_reach $level \$$level"
  item spare-ties-$level "spare_ties $level \$$level"
}

# METAL-SET IDCODE
# Bits 31 to 1 of IDCODE as the layout wires them: each metal_bit pair must
# have both cells, the value net on one of them with its single load, the other
# output open and within 40 um, and the bits must give the RTL's IDCODE. The
# RTL's value itself must have bit 0 set, which the TAP gives whatever the
# parameter says, and a manufacturer field (bits 11 to 1) other than 0x7F,
# which IEEE 1149.1 does not allow. TARGETS_IDCODE_RTL names another RTL file
# for the fault case.
proc metal_bits {block} {
  set rtl_file rtl/destage_top.sv
  if {[info exists ::env(TARGETS_IDCODE_RTL)]} {
    set rtl_file $::env(TARGETS_IDCODE_RTL)
  }
  set handle [open $rtl_file]
  set text [read $handle]
  close $handle
  if {![regexp {IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)} $text -> hex]} {
    return [list 0 "no IDCODE default in $rtl_file"]
  }
  set parameter [expr {"0x[string map {_ {}} $hex]"}]
  set expected [expr {$parameter & 0xFFFFFFFE}]
  set dbu [$block getDbUnitsPerMicron]
  set faults [list]
  if {($parameter & 1) == 0} {
    lappend faults [format "the RTL's IDCODE 0x%08X has bit 0 clear, which the TAP sets" $parameter]
  }
  if {(($parameter >> 1) & 0x7FF) == 0x7F} {
    lappend faults [format "the RTL's IDCODE 0x%08X has the manufacturer field 0x7F, which IEEE 1149.1 does not allow" $parameter]
  }
  set value 0
  for {set bit 1} {$bit < 32} {incr bit} {
    set cells [dict create]
    foreach kind {one zero} {
      set inst [$block findInst "u_tap.g_idcode\\\[$bit\\\].u_bit.u_$kind"]
      if {$inst eq "NULL"} {
        lappend faults "bit $bit has no u_$kind"
        continue
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
      }
      dict set cells $kind [list $inst $loads]
    }
    if {[dict size $cells] != 2} {
      continue
    }
    lassign [dict get $cells one] one one_loads
    lassign [dict get $cells zero] zero zero_loads
    if {[lsort [list $one_loads $zero_loads]] ne {0 1}} {
      lappend faults "bit $bit drives $one_loads and $zero_loads loads"
      continue
    }
    if {$one_loads == 1} {
      set value [expr {$value | (1 << $bit)}]
    }
    set distance [expr {hypot([[$one getBBox] xMin] - [[$zero getBBox] xMin], [[$one getBBox] yMin] - [[$zero getBBox] yMin]) / $dbu}]
    if {$distance > 40.0} {
      lappend faults [format "bit %d: its cells stand %.1f um apart" $bit $distance]
    }
  }
  if {$value != $expected} {
    lappend faults [format "bits 31:1 read 0x%08X, the RTL gives 0x%08X" [expr {$value | 1}] [expr {$expected | 1}]]
  }
  log_faults $faults
  list [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {, }]" \
    : [format "31 metal-set bits, each with both cells and one load, read 0x%08X" [expr {$value | 1}]]}]
}

item metal-bits-top {metal_bits $top}
