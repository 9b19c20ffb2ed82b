set out $::env(FAULT_OUT)
file mkdir $out
set db [odb::dbDatabase_create]
odb::read_db $db $::env(TARGETS_TOP_DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc move_pin {bterm dx dy} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      lassign $corners x1 y1 x2 y2
      odb::dbBox_create $pin $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
    }
  }
}

# U_LANE1 AND ITS FLASH PINS EAST, A 42 UM CHANNEL
# The shift is taken from the channel as placed, since the floorplan sets its width.
set lane [$block findInst u_lane1]
set gap [expr {[[$lane getBBox] xMin] - [[[$block findInst u_lane0] getBBox] xMax]}]
set shift [expr {42 * $dbu - $gap}]
if {$shift <= 0} {
  error "the channel west of u_lane1 is already [expr {$gap / double($dbu)}] um"
}
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + $shift}] $y
$lane setPlacementStatus FIRM
foreach bterm [$block getBTerms] {
  if {[string match flash1_* [$bterm getName]]} {
    move_pin $bterm $shift 0
  }
}

# FLASH2_TVALID ON THE NORTH EDGE
set bterm [$block findBTerm flash2_tvalid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set die [$block getDieArea]
move_pin $bterm 0 [expr {[$die yMax] - [$box yMax]}]

# HOLD BUFFERS OVER 11% OF THE TOP'S CELLS
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap)} [$master getName]] && [$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set master [$db findMaster sg13g2_dlygate4sd3_1]
set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
set count [expr {int(ceil(0.11 * $cells / (0.89 * $size)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold_fault_$index
}

# SCAN_OUT[6] ON THE NET OF SCAN_OUT[7]
set port [$block findBTerm "scan_out\[6\]"]
set net [[$block findBTerm "scan_out\[7\]"] getNet]
if {$port eq "NULL" || $net eq "NULL"} {
  error "the top has no scan_out\[6\] or no net on scan_out\[7\]"
}
$port disconnect
$port connect $net

# ONE SPARE GROUP REMOVED
# The group whose loss leaves a register of the logic farthest from any other
# group: a register's nearest and second nearest centroids give that distance
# for its nearest group.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend members $index $inst
  }
}
if {[dict size $members] < 2} {
  error "the top has [dict size $members] spare groups"
}
set centroids [dict create]
dict for {index insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict set centroids $index [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set left [dict create]
dict for {index centroid} $centroids {
  dict set left $index 0.0
}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(s?dfrbp|dllrq)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list]
  dict for {index centroid} $centroids {
    lappend distances [list $index [expr {hypot($x - [lindex $centroid 0], $y - [lindex $centroid 1]) / $dbu}]]
  }
  lassign [lsort -real -index 1 $distances] first second
  dict for {index distance} $left {
    set without [expr {$index eq [lindex $first 0] ? [lindex $second 1] : [lindex $first 1]}]
    if {$without > $distance} {
      dict set left $index $without
    }
  }
}
set removed [lindex [lsort -real -decreasing -stride 2 -index 1 $left] 0]
set reach [dict get $left $removed]
# The spares and their tie nets are do-not-touch, which the database enforces.
foreach inst [dict get $members $removed] {
  $inst setDoNotTouch 0
}
foreach inst [dict get $members $removed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
dict unset members $removed
puts [format "fault: spare_%s removed, leaving a register %.1f um from the nearest group" $removed $reach]
if {$reach <= 150.0} {
  puts "fault: no single spare group leaves a register over 150 um, so only the group count can catch this"
}

# A SPARE FLOP ON THE CLOCK
# The first remaining group's flop takes the clock net of the register
# nearest to it.
set index [lindex [lsort [dict keys $members]] 0]
set flop [$block findInst spare_${index}_flop]
if {$flop eq "NULL"} {
  error "the top has no spare flop in group $index"
}
set box [$flop getBBox]
set nearest Inf
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
      || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set other [$inst getBBox]
  set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
  if {$distance < $nearest} {
    set nearest $distance
    set clock_net [$clock getNet]
  }
}
set pin [$flop findITerm CLK]
set tie_net [$pin getNet]
$flop setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $clock_net
$tie_net setDoNotTouch 1
$flop setDoNotTouch 1
puts "fault: [$flop getName]/CLK on [$clock_net getName]"
# IDCODE BIT 5 MOVED TO ITS OTHER CELL
# The change a metal revision would make, so the layout no longer reads the
# RTL's IDCODE.
set one [$block findInst {u_tap.g_idcode\[5\].u_bit.u_one}]
set zero [$block findInst {u_tap.g_idcode\[5\].u_bit.u_zero}]
if {$one eq "NULL" || $zero eq "NULL"} {
  error "the top has no metal-set cells for IDCODE bit 5"
}
set one_pin [$one findITerm L_HI]
set zero_pin [$zero findITerm L_LO]
set one_net [$one_pin getNet]
set zero_net [$zero_pin getNet]
foreach inst [list $one $zero] {
  $inst setDoNotTouch 0
}
$one_pin disconnect
$zero_pin disconnect
$one_pin connect $zero_net
$zero_pin connect $one_net
foreach inst [list $one $zero] {
  $inst setDoNotTouch 1
}
puts "fault: IDCODE bit 5 moved to [$one getName]"
odb::write_db $db $out/destage_top.odb

# CHAIN FAULTS
# Chain 0 swaps the two flops inside its top segment that lie farthest apart
# (its first and last flop stay), lane chain 1 loses
# its exit lockup latch (so top chains 1, 9, 17 and 25 cross into the top
# without one), chain 2 ends on a synchronizer's first stage, chain 3 hands
# its last 20 elements to chain 4, and chain 5 lists its first top flop with
# another drive strength.
proc read_list {path} {
  set stream [open $path]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set chains [dict create]
  set current ""
  foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> current]} {
      dict set chains $current header $line
      dict set chains $current elements [list]
    } elseif {$line eq "end"} {
      set current ""
    } elseif {$current ne ""} {
      dict with chains $current {
        lappend elements [lrange [split $line] 1 end]
      }
    }
  }
  return $chains
}

proc write_list {path chains} {
  set stream [open $path w]
  foreach index [lsort -integer [dict keys $chains]] {
    puts $stream [dict get $chains $index header]
    set position 0
    foreach element [dict get $chains $index elements] {
      puts $stream "$position [join $element]"
      incr position
    }
    puts $stream end
  }
  close $stream
}

set chains [read_list $::env(TARGETS_TOP_CHAINS)]
foreach index {0 2 3 4 5} {
  if {![dict exists $chains $index]} {
    error "the top's chain list has no chain $index"
  }
}
if {[lindex [dict get $chains 0 elements] 0 0] ne "block"} {
  error "the top's chain 0 does not start with its lane segment"
}

set elements [dict get $chains 0 elements]
set places [list]
foreach position [lrange [lsearch -all -index 0 $elements flop] 1 end-1] {
  set inst [$block findInst [lindex $elements $position 1]]
  if {$inst eq "NULL"} {
    error "[lindex $elements $position 1] of chain 0 is not in the top"
  }
  set box [$inst getBBox]
  lappend places [list $position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set farthest 0.0
foreach one $places {
  foreach other $places {
    set distance [expr {abs([lindex $one 1] - [lindex $other 1]) + abs([lindex $one 2] - [lindex $other 2])}]
    if {$distance > $farthest} {
      set farthest $distance
      set first [lindex $one 0]
      set second [lindex $other 0]
    }
  }
}
if {$farthest < 200.0} {
  error "the flops of chain 0 lie within [format %.0f $farthest] um of each other"
}
set swapped [lindex $elements $first]
lset elements $first [lindex $elements $second]
lset elements $second $swapped
dict set chains 0 elements $elements

set synchronizer ""
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])meta\M} [$inst getName]]} {
    set synchronizer [list flop [$inst getName] [[$inst getMaster] getName]]
    break
  }
}
if {$synchronizer eq ""} {
  error "the top has no synchronizer named meta"
}
dict with chains 2 {
  lappend elements $synchronizer
}

set elements [dict get $chains 3 elements]
if {[llength $elements] < 40} {
  error "chain 3 holds fewer than 40 elements"
}
set moved [lrange $elements end-19 end]
dict set chains 3 elements [lrange $elements 0 end-20]
dict set chains 4 elements [concat [dict get $chains 4 elements] $moved]

set elements [dict get $chains 5 elements]
lassign [lindex $elements 1] kind name master
if {$kind ne "flop" || ![regexp {^(sg13g2_sdf\w+_)(\d)$} $master -> stem drive]} {
  error "chain 5 does not go on with a scan flop after its lane segment"
}
lset elements 1 [list flop $name $stem[expr {$drive == 1 ? 2 : 1}]]
dict set chains 5 elements $elements
write_list $out/scan_chains.txt $chains

set lane_chains [read_list $::env(TARGETS_LANE_CHAINS)]
if {![dict exists $lane_chains 1] || [lindex [dict get $lane_chains 1 elements] end 0] ne "lockup"} {
  error "lane chain 1 does not end on its exit lockup latch"
}
dict set lane_chains 1 elements [lrange [dict get $lane_chains 1 elements] 0 end-1]
write_list $out/lane_chains.txt $lane_chains

# LANE VDD DROP RAISED
# The lane's VDD figure and the voltages in its ir/ file are scaled alike, so
# that with the top's VDD drop the sum comes to 2.2% at 1.25 times the power.
proc drop_percent {folder net} {
  set stream [open $folder/report.json]
  set text [read $stream]
  close $stream
  if {![regexp "\"drop/$net\",\\s*\"status\": \"\[a-z\]+\",\\s*\"text\": \"(\[-+0-9.eE\]+) %" $text -> percent]} {
    error "$folder/report.json has no drop/$net figure"
  }
  return $percent
}
set lane_folder $::env(TARGETS_LANE_SIGNOFF)
set lane_percent [drop_percent $lane_folder VDD]
set wanted [expr {2.2 / 1.25 - [drop_percent $::env(TARGETS_TOP_SIGNOFF) VDD]}]
set factor [expr {max(2.0, $wanted / $lane_percent)}]
file mkdir $out/signoff_lane/ir
set stream [open $lane_folder/report.json]
set text [read $stream]
close $stream
set pattern "(\"drop/VDD\",\\s*\"status\": \"\[a-z\]+\",\\s*\"text\": \")(\[-+0-9.eE\]+) % (\\(at most \[^)\]*\\), )(\[-+0-9.eE\]+) mV"
if {![regexp $pattern $text whole head percent middle millivolts]} {
  error "$lane_folder/report.json: drop/VDD cannot be read"
}
if {![regexp {corner \S+?_(\d+)p(\d+)V_} $text -> volts fraction]} {
  error "$lane_folder/report.json gives no corner for the power"
}
set supply $volts.$fraction
set replacement "$head[format %.5g [expr {$percent * $factor}]] % $middle[format %.5g [expr {$millivolts * $factor}]] mV"
set stream [open $out/signoff_lane/report.json w]
puts -nonewline $stream [string map [list $whole $replacement] $text]
close $stream
foreach file [glob $lane_folder/ir/*] {
  file copy -force $file $out/signoff_lane/ir/
}
set stream [open $lane_folder/ir/VDD.voltage.csv]
set header [gets $stream]
set rows [split [string trimright [read $stream] \n] \n]
close $stream
set column [lsearch -exact [lmap field [split $header ,] {string trim $field}] Voltage]
set stream [open $out/signoff_lane/ir/VDD.voltage.csv w]
puts $stream $header
foreach row $rows {
  set fields [split $row ,]
  set voltage [string trim [lindex $fields $column]]
  lset fields $column [format %.6f [expr {$supply - $factor * ($supply - $voltage)}]]
  puts $stream [join $fields ,]
}
close $stream
puts "faults planted in $out"
