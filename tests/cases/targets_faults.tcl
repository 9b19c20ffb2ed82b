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

# U_LANE1 AND ITS FLASH PINS 14 UM EAST, A 41.84 UM CHANNEL
set shift [expr {14 * $dbu}]
set lane [$block findInst u_lane1]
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
odb::write_db $db $out/destage_top.odb

# CHAIN FAULTS
# Chain 0 swaps two flops far apart, chain 1 loses the lockup latch before its
# first lane segment, chain 2 ends on a synchronizer's first stage, and chain 3
# loses its last lane segment.
set stream [open $::env(TARGETS_TOP_CHAINS)]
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
foreach index {0 1 2 3} {
  if {![dict exists $chains $index]} {
    error "the chain list has no chain $index"
  }
}

set elements [dict get $chains 0 elements]
set flops [lsearch -all -index 0 $elements flop]
if {[llength $flops] < 4} {
  error "chain 0 holds fewer than four top flops"
}
set first [lindex $flops 0]
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set swapped [lindex $elements $first]
lset elements $first [lindex $elements $middle]
lset elements $middle $swapped
dict set chains 0 elements $elements

set elements [dict get $chains 1 elements]
set block_at [lsearch -index 0 $elements block]
if {$block_at < 1 || [lindex $elements $block_at-1 0] ne "lockup"} {
  error "chain 1 has no lockup latch right before a lane segment"
}
dict set chains 1 elements [lreplace $elements $block_at-1 $block_at-1]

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
set last [lindex [lsearch -all -index 0 $elements block] end]
if {$last eq ""} {
  error "chain 3 holds no lane segment"
}
dict set chains 3 elements [lreplace $elements $last $last]

set stream [open $out/scan_chains.txt w]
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
