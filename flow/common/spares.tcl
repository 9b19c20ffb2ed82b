source flow/common/procs.tcl
open_stage 4_cts 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
report_stage_timing "clock tree, before spares"

# MIX
# One cell of each family that the level's logic uses most, two buffers, a
# reset scan flop, one spare tie cell of each kind and the low tie cells that
# hold the group's inputs. Clock tree cells are not counted.
set families {
  inv   {^sg13g2_inv_}
  nand  {^sg13g2_nand2_}
  nor   {^sg13g2_nor2_}
  aoi   {^sg13g2_a21oi_}
  oai   {^sg13g2_o21ai_}
  mux   {^sg13g2_mux2_}
  xor   {^sg13g2_x(n)?or2_}
  buf   {^sg13g2_buf_}
  flop  {^sg13g2_sdfrbpq_}
}
set usage [dict create]
set logic_cells 0
set registers [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr logic_cells
  if {[regexp {^sg13g2_(s?dfrbp|dllrq)} $master]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    dict incr usage $master
  }
}
set group_masters [list]
foreach {family pattern} $families {
  set ranked [list]
  dict for {master count} $usage {
    if {[regexp $pattern $master]} {
      lappend ranked [list $master $count]
    }
  }
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  set picks [expr {$family eq "buf" ? 2 : 1}]
  if {[llength $ranked] < $picks} {
    utl::error FLW 60 "the level uses fewer than $picks cells of family $family"
  }
  foreach pick [lrange $ranked 0 [expr {$picks - 1}]] {
    lassign $pick master count
    lappend group_masters $master
    puts "spare mix: $family $master ($count in the logic)"
  }
}
lappend group_masters sg13g2_tiehi

# Inputs of the group, eight to a tie cell, the kit's fanout limit.
set group_inputs 0
foreach master $group_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr group_inputs
    }
  }
}
set ties [expr {($group_inputs + 7) / 8}]
set group_size [expr {[llength $group_masters] + $ties}]
set groups [expr {max(1, round(0.02 * $logic_cells / $group_size))}]
puts "spares: $logic_cells cells, $groups groups of $group_size ($group_inputs inputs on $ties low ties)"

# KEEP-OUT
# The RAMs and blocks with their halos, which hold the narrow channels between
# stacked RAMs, and the pin areas take no spare. The lane's two wide channels
# between its RAM pairs carry rows of the parity path's logic, whose
# registers lie up to 690 um from any point outside them, so spares may stand
# there as that logic does.
set keep_out [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lassign [dict get $halos $master] halo_x halo_y
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - ($halo_x + 5) * $dbu}] [expr {[$box yMin] - ($halo_y + 5) * $dbu}] \
      [expr {[$box xMax] + ($halo_x + 5) * $dbu}] [expr {[$box yMax] + ($halo_y + 5) * $dbu}]]
  }
}

# The pin area is a band of 30 um inside the core along each edge that has
# pins.
set core [$block getCoreArea]
set die [$block getDieArea]
set band [expr {30 * $dbu}]
set pin_edges [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    dict set pin_edges [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] 1
  }
}
foreach edge [dict keys $pin_edges] {
  lappend keep_out [dict get [dict create \
    west  [list [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]] \
    east  [list [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]] \
    north [list [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]]] $edge]
}
puts "spare keep-out: [llength $keep_out] boxes, pins on [lsort [dict keys $pin_edges]]"
# Candidate points every 10 um outside the keep-out, with at least a group's
# area free in the 30 um square around them, so that legalisation keeps each
# group together.
set group_area 0.0
foreach master $group_masters {
  set cell [[ord::get_db] findMaster $master]
  set group_area [expr {$group_area + [$cell getWidth] * double([$cell getHeight])}]
}
set group_area [expr {$group_area + $ties * [[[ord::get_db] findMaster sg13g2_tielo] getWidth] \
  * double([[[ord::get_db] findMaster sg13g2_tielo] getHeight])}]
set step [expr {10 * $dbu}]
set used [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bin [list [expr {([$box xMin] - [$core xMin]) / $step}] [expr {([$box yMin] - [$core yMin]) / $step}]]
  dict set used $bin [expr {[dict exists $used $bin] ? [dict get $used $bin] : 0.0} + [$box getDX] * double([$box getDY])]
}
set candidates [list]
for {set x [expr {[$core xMin] + 2 * $step}]} {$x < [$core xMax] - 2 * $step} {incr x $step} {
  for {set y [expr {[$core yMin] + 2 * $step}]} {$y < [$core yMax] - 2 * $step} {incr y $step} {
    set free 1
    foreach box $keep_out {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 - 15 * $dbu && $x <= $x2 + 15 * $dbu && $y >= $y1 - 15 * $dbu && $y <= $y2 + 15 * $dbu} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set taken 0.0
    set bin_x [expr {($x - [$core xMin]) / $step}]
    set bin_y [expr {($y - [$core yMin]) / $step}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set bin [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {[dict exists $used $bin]} {
          set taken [expr {$taken + [dict get $used $bin]}]
        }
      }
    }
    if {9.0 * $step * $step - $taken >= $group_area} {
      lappend candidates [list $x $y]
    }
  }
}
puts "spare sites: [llength $candidates] candidate points outside the keep-out"

# GROUP CENTRES
# k-means over the registers, seeded by farthest points, each centre then
# moved to the nearest candidate point. Groups are added until every register
# has a centre within 140 um, which leaves 10 um for the group's own spread.
proc nearest {point points} {
  lassign $point x y
  set best -1
  set best_distance Inf
  set index 0
  foreach other $points {
    set distance [expr {hypot($x - [lindex $other 0], $y - [lindex $other 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

proc place_centres {registers count candidates} {
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    set sum_x [expr {$sum_x + [lindex $register 0]}]
    set sum_y [expr {$sum_y + [lindex $register 1]}]
  }
  set first [lindex [nearest [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]] $registers] 0]
  set centres [list [lindex $registers $first]]
  while {[llength $centres] < $count} {
    set far ""
    set far_distance -1
    foreach register $registers {
      set distance [lindex [nearest $register $centres] 1]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $register
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 15} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach register $registers {
      set index [lindex [nearest $register $centres] 0]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $register 0]}] [expr {$y + [lindex $register 1]}] [expr {$n + 1}]]
    }
    set moved [list]
    foreach sum $sums centre $centres {
      lassign $sum x y n
      lappend moved [expr {$n > 0 ? [list [expr {$x / $n}] [expr {$y / $n}]] : $centre}]
    }
    set centres $moved
  }
  return [lmap centre $centres {lindex $candidates [lindex [nearest $centre $candidates] 0]}]
}

for {set count $groups} {1} {incr count} {
  set centres [place_centres $registers $count $candidates]
  set worst 0.0
  foreach register $registers {
    set worst [expr {max($worst, [lindex [nearest $register $centres] 1])}]
  }
  puts [format "spare groups %d: farthest register %.1f um from a centre" $count [expr {$worst / $dbu}]]
  if {$worst <= 140.0 * $dbu} {
    break
  }
  if {$count >= 2 * $groups} {
    utl::error FLW 61 "no spare placement within reach of every register"
  }
}

# INSERTION
# Every cell of the group starts at its centre on the nearest row, and only
# the spares move in legalisation: the placed logic, its tree and its repair
# stay exactly where the tree stage left them.
set centres [lsort -real -index 0 [lsort -real -index 1 $centres]]
set spares [list]
set group_index 0
foreach centre $centres {
  set prefix [format "spare_%02d" $group_index]
  set members [list]
  foreach master $group_masters {
    if {$master eq "sg13g2_tiehi"} {
      set kind tiehi
    } elseif {[string match sg13g2_sdfrbpq_* $master]} {
      set kind flop
    } else {
      set kind [string map {_ ""} [regsub {_1$} [string range $master 7 end] ""]]
    }
    lappend members $kind $master
  }
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend members tie_$tie sg13g2_tielo
  }
  set width 0
  foreach {kind master} $members {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  set x [expr {int([lindex $centre 0] - $width / 2)}]
  set y [expr {int([lindex $centre 1])}]
  foreach {kind master} $members {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend spares [list $group_index $inst]
  }
  incr group_index
}
# METAL-SET BITS
# The open cell of each metal_bit pair drives nothing, so placement leaves it
# wherever it fell. It joins its partner, which stands by the bit's load, so
# that a metal revision moves the bit over a few microns.
set metal_bits [list]
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.u_bit\.u_)(one|zero)$} [$inst getName]]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[llength [[$output getNet] getITerms]] == 1} {
      lappend metal_bits $inst
    }
  }
}
foreach inst $metal_bits {
  regexp {^(.*\.u_bit\.u_)(one|zero)$} [$inst getName] -> stem value
  set partner [$block findInst $stem[expr {$value eq "one" ? "zero" : "one"}]]
  lassign [$partner getLocation] x y
  $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}
puts "metal-set bits: [llength $metal_bits] open cells beside their partners"

set locked [list]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]
      && [lsearch -exact $metal_bits $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The keep-out is blocked while the spares are legalised, since the empty
# rows along the pins would draw them in.
set blockages [lmap box $keep_out {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {int(max($x1, [$core xMin]))}] [expr {int(max($y1, [$core yMin]))}] \
    [expr {int(min($x2, [$core xMax]))}] [expr {int(min($y2, [$core yMax]))}]
}]
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each group stays within 80 um of its centroid and outside the keep-out,
# and every register has a group's centroid within 150 um.
set centroids [list]
set spread 0.0
set group_index 0
foreach centre $centres {
  set sum_x 0.0
  set sum_y 0.0
  set members [list]
  foreach spare $spares {
    lassign $spare index inst
    if {$index == $group_index} {
      set box [$inst getBBox]
      lappend members [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  lappend centroids [list $cx $cy]
  foreach member $members {
    lassign $member inst x y
    set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
    if {hypot($x - $cx, $y - $cy) > 80.0 * $dbu} {
      utl::error FLW 62 "[$inst getName] stands [format %.1f [expr {hypot($x - $cx, $y - $cy) / $dbu}]] um from its group"
    }
    foreach keep $keep_out {
      lassign $keep x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        utl::error FLW 63 "[$inst getName] stands in a keep-out"
      }
    }
  }
  incr group_index
}
foreach inst $metal_bits {
  regexp {^(.*\.u_bit\.u_)(one|zero)$} [$inst getName] -> stem value
  set partner [$block findInst $stem[expr {$value eq "one" ? "zero" : "one"}]]
  set distance [expr {hypot([lindex [$inst getLocation] 0] - [lindex [$partner getLocation] 0], \
    [lindex [$inst getLocation] 1] - [lindex [$partner getLocation] 1]) / $dbu}]
  if {$distance > 40.0} {
    utl::error FLW 65 "[$inst getName] stands [format %.1f $distance] um from its partner"
  }
}

set worst 0.0
foreach register $registers {
  set worst [expr {max($worst, [lindex [nearest $register $centroids] 1])}]
}
puts [format "spares: farthest register %.1f um from a group, farthest spare %.1f um from its group" \
  [expr {$worst / $dbu}] [expr {$spread / $dbu}]]
if {$worst > 150.0 * $dbu} {
  utl::error FLW 64 "a register stands over 150 um from every spare group"
}

# TIES
# Every input on a low tie of its own group, every output open. The flop's
# clock and reset are tied too, so it stays off the tree and out of the chains.
set group_index 0
foreach centre $centres {
  set prefix [format "spare_%02d" $group_index]
  set inputs [list]
  foreach spare $spares {
    lassign $spare index inst
    if {$index != $group_index || [string match *_tie_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  for {set tie 0} {$tie < $ties} {incr tie} {
    set net [odb::dbNet_create $block ${prefix}_tie_${tie}_net]
    [[$block findInst ${prefix}_tie_$tie] findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {8 * $tie}] [expr {8 * $tie + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  incr group_index
}
connect_supplies
check_supplies
foreach spare $spares {
  [lindex $spare 1] setDoNotTouch 1
}

# REPORT
set spare_area 0.0
set by_master [dict create]
foreach spare $spares {
  set master [[lindex $spare 1] getMaster]
  dict incr by_master [$master getName]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
dict for {master count} $by_master {
  puts "spare cells: $master $count"
}
puts [format "spares: %d cells in %d groups, %.1f um2, %.2f%% of %d cells" [llength $spares] [llength $centres] \
  $spare_area [expr {100.0 * [llength $spares] / $logic_cells}] $logic_cells]
report_floorplan_area
estimate_parasitics -placement
report_stage_timing "spares"

save_stage 4_spares
