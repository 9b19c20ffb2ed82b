source flow/common/channels.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_path [setting CLOCK_CHANNELS_DB build/destage_lane/final.odb]
set out_path [setting CLOCK_CHANNELS_OUT build/clock_channels/trace.txt]
set fault_case [setting CLOCK_CHANNELS_FAULT ""]
set misses_path [setting CLOCK_CHANNELS_MISSES tests/clock_channels.misses]

file mkdir [file dirname $out_path]
set out [open $out_path w]

proc report {line} {
  puts $line
  puts $::out $line
}

# A trace that cannot be made fails, with status 2.
proc stop {message} {
  report "CLOCK CHANNELS NOT TRACED: $message"
  close $::out
  exit 2
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc point {x y} {
  return "([um $x], [um $y])"
}

# DATABASE
if {![file readable $db_path]} {
  stop "$db_path is missing"
}
if {[catch {read_db $db_path} message] || [ord::get_db_block] eq "NULL"} {
  stop "$db_path cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LISTED MISSES
# A crossing whose net is listed is reported and does not fail the trace. A
# listed net that no longer crosses fails it, so that the list stays true.
if {![file readable $misses_path]} {
  stop "$misses_path is missing"
}
set misses [dict create]
set handle [open $misses_path]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^net (\S+): \S} $line -> missed_net]} {
    stop "$misses_path: unparsed line '$line'"
  }
  dict set misses $missed_net 0
}
close $handle
set listed_nets 0

# RAM CHANNELS
# As the tree stage finds them. A hard lane is no RAM.
set channels [ram_channels {destage_lane {}}]
if {[llength $channels] == 0} {
  stop "no channel between the RAMs of [$block getName]"
}
set channels [lsort -integer -index 1 $channels]

# The RAMs on either side name each channel.
set channel_names [list]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set below ""
  set above ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $x2 && [$box xMax] > $x1} {
      if {[$box yMax] == $y1} {
        set below [$inst getName]
      } elseif {[$box yMin] == $y2} {
        set above [$inst getName]
      }
    }
  }
  lappend channel_names "$below/$above"
}

# The tree stage's test on a cell's origin, for a point. The index of the
# channel, or -1.
proc point_channel {x y} {
  set index 0
  foreach channel $::channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $index
    }
    incr index
  }
  return -1
}

proc inst_channel {inst} {
  return [point_channel {*}[$inst getLocation]]
}

# A RAM's pins stand on its edge, so a RAM pin counts by its shape, in the
# channel that it faces.
proc pin_channel {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [inst_channel $inst]
  }
  set box [$iterm getBBox]
  set index 0
  foreach channel $::channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      return $index
    }
    incr index
  }
  return -1
}

proc channel_text {index} {
  lassign [lindex $::channels $index] x1 y1 x2 y2
  return "channel $index ([lindex $::channel_names $index], x [um $x1] to [um $x2], y [um $y1] to [um $y2])"
}

foreach channel $channels {
  report [channel_text [lsearch -exact $channels $channel]]
}

# FAULT CASE
if {$fault_case ne ""} {
  if {![file readable $fault_case]} {
    stop "$fault_case is missing"
  }
  source $fault_case
}

# CLOCK NETS
# Every net of sig type CLOCK, every net that reaches a clock pin of a
# register, latch, clock gate or RAM, and every net above those through
# buffers, inverters and clock gates.
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] $net
      break
    }
  }
}
set queue [dict values $clock_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set clocked [expr {[[$input getMTerm] getSigType] eq "CLOCK"}]
      if {([regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_slgcp_* $master] && $clocked))
          && ![dict exists $clock_nets [[$input getNet] getName]]} {
        dict set clock_nets [[$input getNet] getName] [$input getNet]
        lappend queue [$input getNet]
      }
    }
  }
}
if {[dict size $clock_nets] == 0} {
  stop "no clock net in [$block getName]"
}

# PINS IN CHANNELS
# A net with its driver or a load in a channel and another pin elsewhere
# joins the channel to the outside. Where every such pin stands beyond the
# channel's open end, level with the channel, the route leaves by that end
# and passes no RAM, as the channel buffers' own nets do; such a net is
# listed at the open end. Any other is a crossing, and each of its cells in
# the channel is listed with its first pin elsewhere.
proc open_end {index x y} {
  lassign [lindex $::channels $index] x1 y1 x2 y2 mouth_x
  set beyond [expr {$mouth_x >= $x2 ? $x >= $x2 : $x < $x1}]
  return [expr {$beyond && $y > $y1 && $y < $y2}]
}

set crossing_nets 0
set crossing_cells 0
set open_end_nets 0
set inside [lrepeat [llength $channels] 0]
dict for {name net} $clock_nets {
  set pins [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend pins [list [pin_channel $iterm] "[$inst getName] ([[$inst getMaster] getName], $role)" \
      "[$inst getName]/[[$iterm getMTerm] getName] ($role)" $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [point_channel [$box xMin] [$box yMin]] "port [$bterm getName]" \
      "port [$bterm getName]" [$box xMin] [$box yMin]]
  }
  set places [lsort -unique -integer [lmap pin $pins {lindex $pin 0}]]
  if {[llength $places] == 1 && $places != -1} {
    lset inside $places [expr {[lindex $inside $places] + 1}]
    continue
  }
  set crossed 0
  set opened 0
  foreach place $places {
    if {$place == -1} {
      continue
    }
    set others [list]
    set away [list]
    foreach pin $pins {
      lassign $pin pin_place - - x y
      if {$pin_place != $place} {
        lappend others $pin
        if {![open_end $place $x $y]} {
          lappend away $pin
        }
      }
    }
    set cells [list]
    foreach pin $pins {
      lassign $pin pin_place cell - x y
      if {$pin_place == $place} {
        lappend cells "$cell at [point $x $y]"
      }
    }
    if {[llength $away] == 0} {
      lassign [lindex $others 0] - - other_name other_x other_y
      report "OPEN END net $name: [llength $cells] pins in channel $place,\
        [llength $others] beyond its open end, first $other_name at [point $other_x $other_y]"
      set opened 1
      continue
    }
    lassign [lindex $away 0] other_place - other_name other_x other_y
    set where [expr {$other_place == -1 ? "outside the channels" : "in channel $other_place"}]
    set label [expr {[dict exists $misses $name] ? "LISTED CROSSING" : "CROSSING"}]
    foreach cell $cells {
      report "$label net $name: cell $cell in channel $place;\
        [llength $others] of [llength $pins] pins elsewhere, [llength $away] of them not at its open end,\
        first $other_name at [point $other_x $other_y] $where"
      incr crossing_cells
      set crossed 1
    }
  }
  if {$crossed && [dict exists $misses $name]} {
    dict set misses $name 1
    incr listed_nets
  } else {
    incr crossing_nets $crossed
  }
  incr open_end_nets [expr {$opened && !$crossed}]
}

# ROUTED WIRES
# A segment crosses a channel when it spans the channel from one RAM to the
# other, or from one end to the other. A net whose wires enter two channels
# and cross none runs around the stack's end between them, since no upright
# layer is free over the RAMs; its longest upright segment beside the RAM
# between them is listed.
proc net_segments {net} {
  set segments [list]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isSegment]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

proc segment_text {segment} {
  lassign $segment layer x1 y1 x2 y2
  return "$layer [point $x1 $y1] to [point $x2 $y2]"
}

set segment_count 0
set through_segments 0
set around_nets 0
set entering_nets 0
set unrouted 0
dict for {name net} $clock_nets {
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set segments [net_segments $net]
  if {[llength $segments] == 0} {
    if {$pin_count > 1} {
      report "UNROUTED net $name: $pin_count pins and no routed wire"
      incr unrouted
    }
    continue
  }
  incr segment_count [llength $segments]
  set touched [list]
  set across 0
  foreach segment $segments {
    lassign $segment layer sx1 sy1 sx2 sy2
    set index 0
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
        lappend touched $index
      }
      set upright [expr {$sy2 - $sy1 > $sx2 - $sx1}]
      set middle_x [expr {($sx1 + $sx2) / 2}]
      set middle_y [expr {($sy1 + $sy2) / 2}]
      if {($upright && $middle_x >= $x1 && $middle_x < $x2 && $sy1 <= $y1 && $sy2 >= $y2)
          || (!$upright && $middle_y > $y1 && $middle_y < $y2 && $sx1 <= $x1 && $sx2 >= $x2)} {
        report "THROUGH net $name: segment [segment_text $segment] across channel $index"
        incr through_segments
        set across 1
      }
      incr index
    }
  }
  set touched [lsort -unique -integer $touched]
  if {[llength $touched] > 1 && !$across} {
    incr around_nets
    foreach lower [lrange $touched 0 end-1] upper [lrange $touched 1 end] {
      set gap_y1 [lindex $channels $lower 3]
      set gap_y2 [lindex $channels $upper 1]
      set beside ""
      set longest 0
      foreach segment $segments {
        lassign $segment layer sx1 sy1 sx2 sy2
        if {$sy2 - $sy1 > $longest && $sy1 < $gap_y2 && $sy2 > $gap_y1
            && [point_channel $sx1 [expr {($sy1 + $sy2) / 2}]] == -1} {
          set beside $segment
          set longest [expr {$sy2 - $sy1}]
        }
      }
      set via [expr {$beside eq "" ? "no upright segment beside the RAM between them" : "segment [segment_text $beside]"}]
      report "AROUND net $name: wires in channels $lower and $upper, $via"
    }
  }
  # Wires that enter a channel where the net has no pin are listed only.
  foreach index $touched {
    set pinned 0
    foreach iterm [$net getITerms] {
      if {[pin_channel $iterm] == $index} {
        set pinned 1
      }
    }
    if {!$pinned} {
      set deepest ""
      foreach segment $segments {
        lassign $segment layer sx1 sy1 sx2 sy2
        lassign [lindex $channels $index] x1 y1 x2 y2
        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          set deepest $segment
          break
        }
      }
      report "ENTERS net $name: segment [segment_text $deepest] in channel $index, where the net has no pin"
      incr entering_nets
    }
  }
}

# SUMMARY
set inside_counts [list]
for {set index 0} {$index < [llength $channels]} {incr index} {
  lappend inside_counts "channel $index: [lindex $inside $index]"
}
set stale_misses 0
dict for {missed_net found} $misses {
  if {!$found} {
    report "LISTED BUT NOT FOUND net $missed_net: remove it from $misses_path"
    incr stale_misses
  }
}
set totals "[dict size $clock_nets] clock nets in [$block getName] ($db_path), [llength $channels] RAM channels,\
  $segment_count routed segments; $crossing_nets unlisted nets cross a channel, $listed_nets listed ones\
  ($crossing_cells cells in a channel), $stale_misses listed nets that no longer cross,\
  $open_end_nets more reach only beyond a channel's open end,\
  $through_segments segments across a channel, $around_nets nets around the stack's end between channels,\
  $unrouted clock nets unrouted; wholly inside one channel [tcl::mathop::+ {*}$inside] ([join $inside_counts {, }]);\
  $entering_nets times a net's wire enters a channel where it has no pin"
if {$unrouted > 0} {
  report "CLOCK CHANNELS NOT TRACED: $totals"
  close $out
  exit 2
}
if {$crossing_nets + $through_segments + $around_nets + $stale_misses > 0} {
  report "CLOCK CHANNELS FAILED: $totals"
  close $out
  exit 1
}
report "CLOCK CHANNELS PASSED: $totals"
close $out
