lassign [lindex $channels 0] x1 y1 x2 y2 mouth_x
lassign [lindex $channels end] - top_y1 - top_y2
set tech [[ord::get_db] getTech]

# LEAF BUFFER MOVED INTO A CHANNEL
# The first leaf buffer of the register tree, by name, whose nets have no pin
# in a channel goes to the middle of the narrowest channel.
set narrowest 0
for {set index 1} {$index < [llength $channels]} {incr index} {
  lassign [lindex $channels $index] - low - high
  lassign [lindex $channels $narrowest] - best_low - best_high
  if {$high - $low < $best_high - $best_low} {
    set narrowest $index
  }
}
set moved ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set outside 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[pin_channel $pin] != -1} {
        set outside 0
      }
    }
  }
  if {$outside} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  stop "the fault case found no leaf buffer outside the channels"
}
lassign [lindex $channels $narrowest] channel_x1 channel_y1 channel_x2 channel_y2
lassign [$moved getLocation] old_x old_y
$moved setLocation [expr {($channel_x1 + $channel_x2) / 2}] [expr {($channel_y1 + $channel_y2) / 2}]
puts "fault: clock buffer [$moved getName] moved from [point $old_x $old_y] to [point {*}[$moved getLocation]], into channel $narrowest"

# WIRE OVER THE STACK
# Upright Metal5 from below the first channel to above the last.
set net [odb::dbNet_create $block clock_fault_across]
$net setSigType CLOCK
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint [expr {($x1 + $x2) / 2}] [expr {$y1 - 10 * $dbu}]
$encoder addPoint [expr {($x1 + $x2) / 2}] [expr {$top_y2 + 10 * $dbu}]
$encoder end
puts "fault: net clock_fault_across routed on Metal5 over the stack"

# WIRE AROUND THE STACK'S END
# From the first channel out by its open end, past the RAMs and into the last.
set net [odb::dbNet_create $block clock_fault_around]
$net setSigType CLOCK
set inner_x [expr {$mouth_x >= $x2 ? $x2 - 50 * $dbu : $x1 + 50 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $inner_x [expr {($y1 + $y2) / 2}]
$encoder addPoint $mouth_x [expr {($y1 + $y2) / 2}]
$encoder addPoint $mouth_x [expr {($top_y1 + $top_y2) / 2}]
$encoder addPoint $inner_x [expr {($top_y1 + $top_y2) / 2}]
$encoder end
puts "fault: net clock_fault_around routed from channel 0 around the stack's end into channel [expr {[llength $channels] - 1}]"
