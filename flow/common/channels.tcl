# RAM CHANNELS
# The gap between a RAM and the nearest RAM above it that overlaps it in x,
# open 25 um beyond the end with more room to the core's edge. Each channel
# is {x1 y1 x2 y2 mouth_x mouth_y} in database units. A hard block is no RAM.
proc ram_channels {blocks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ram_boxes [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $blocks [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend ram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels [list]
  foreach lower $ram_boxes {
    lassign $lower lower_x1 lower_y1 lower_x2 lower_y2
    set upper ""
    foreach box $ram_boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 >= $lower_y2 && $x1 < $lower_x2 && $x2 > $lower_x1 && ($upper eq "" || $y1 < [lindex $upper 1])} {
        set upper $box
      }
    }
    if {$upper eq ""} {
      continue
    }
    lassign $upper upper_x1 upper_y1 upper_x2 upper_y2
    set x1 [expr {max($lower_x1, $upper_x1)}]
    set x2 [expr {min($lower_x2, $upper_x2)}]
    set east [expr {[$core xMax] - $x2 >= $x1 - [$core xMin]}]
    set mouth_x [expr {$east ? max($lower_x2, $upper_x2) + 25 * $dbu : min($lower_x1, $upper_x1) - 25 * $dbu}]
    lappend channels [list $x1 $lower_y2 $x2 $upper_y1 $mouth_x [expr {($lower_y2 + $upper_y1) / 2}]]
  }
  return $channels
}
