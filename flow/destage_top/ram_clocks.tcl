# A RAM's inputs come from registers behind the port's buffer chain and its
# outputs go to registers behind it too, so its clock arrival trades setup time
# at its own pins against setup time at the registers that it feeds. In run T17
# the sorter's RAMs stayed at the port, 2.6 ns ahead of the registers, and
# missed setup at an address pin. With each RAM at the port, the arrival that
# leaves both sides the same slack is found. The RAM's branch then moves to a
# tap of the chain, or to a net of the registers' tree whose buffer stands
# within 200 um of the RAM, with its buffer beside the RAM and its old wire
# repeaters gone. Of the taps whose estimate comes nearest to that arrival,
# the six nearest are timed, and the one whose worse side has the most slack
# is kept.
proc ram_sides {pins} {
  set sides [dict create input 1e6 output 1e6 hold 1e6]
  foreach pin $pins {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    set side [get_property $pin direction]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e6} {
      dict set sides $side [expr {min($slack, [dict get $sides $side])}]
    }
    set slack [get_property $pin slack_min]
    if {$side eq "input" && $slack ne "" && abs($slack) < 1e6} {
      dict set sides hold [expr {min($slack, [dict get $sides hold])}]
    }
  }
  return [list [dict get $sides input] [dict get $sides output] [dict get $sides hold]]
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival $iterm]
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set chain_taps [list $root_net]
for {set index [expr {$chain - 1}]} {$index >= 0} {incr index -1} {
  lappend chain_taps [$block findNet clock_delay_${index}_net]
}
set tree_root [lindex $chain_taps end]

# REGISTER TREE
set tree_buffers [list]
set nets [list $tree_root]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[$inst getMaster] getName]]
        && ![string match macro_clock_* [$inst getName]]} {
      lappend tree_buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}

set drivers [list]
foreach inst [$block getInsts] {
  if {[string match macro_clock_* [$inst getName]]} {
    lappend drivers $inst
  }
}
foreach driver $drivers {
  set driver_name [$driver getName]

  # RAMS OF THE BRANCH
  set rams [list]
  set repeaters [list]
  set nets [list [[$driver findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend rams $inst
      } elseif {$inst ne $driver && [$iterm isInputSignal] && [$inst findITerm X] ne "NULL"} {
        lappend repeaters $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  set rams [lsort -unique $rams]
  set ram_names [join [lmap ram $rams {$ram getName}]]
  set ram_pins [get_pins -of_objects [get_cells [lmap ram $rams {$ram getName}]]]
  set clock_pins [list]
  foreach ram $rams {
    foreach iterm [$ram getITerms] {
      if {[regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend clock_pins $iterm
      }
    }
  }

  # BALANCED ARRIVAL
  lassign [ram_sides $ram_pins] input_slack output_slack hold_slack
  set arrival [mean_arrival $clock_pins]
  set target [expr {$arrival + ($output_slack - $input_slack) / 2.0}]
  set branch_delay [expr {$arrival - [pin_arrival [$driver findITerm A]]}]
  puts [format "RAM clock %s (%s) at the port: arrival %.3f ns, setup slack %.3f at its inputs and %.3f at its outputs' loads, balanced at %.3f ns" \
    $driver_name $ram_names $arrival $input_slack $output_slack $target]

  # CANDIDATE TAPS
  # Behind a chain tap the branch keeps its place and its delay; beside the
  # RAM, a tree net adds about a buf_16 on a short wire.
  # A tap must have room under the kit's fanout limit of 8: run T20 hung
  # u_ram_a's branch on a leaf of eight registers, and sign-off failed its
  # fanout in every mode.
  set candidates [list]
  foreach tap [lrange $chain_taps 1 end] {
    if {[llength [$tap getITerms]] - 1 < 8} {
      lappend candidates [list [expr {abs([net_arrival $tap] + $branch_delay - $target)}] $tap chain]
    }
  }
  lassign [[lindex $clock_pins 0] getAvgXY] found ram_x ram_y
  foreach inst $tree_buffers {
    lassign [$inst getLocation] x y
    set tap [[$inst findITerm X] getNet]
    set tap_arrival [net_arrival $tap]
    if {abs($x - $ram_x) + abs($y - $ram_y) < 200 * $dbu && $tap_arrival ne "" \
          && [llength [$tap getITerms]] - 1 < 8} {
      lappend candidates [list [expr {abs($tap_arrival + 0.15 - $target)}] $tap tree]
    }
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 5]

  # TRIALS
  set best [list [expr {min($input_slack, $output_slack)}] $root_net chain]
  set port_location [$driver getLocation]
  set stripped 0
  foreach candidate $candidates {
    lassign $candidate error tap kind
    if {$kind eq "tree" && !$stripped} {
      foreach repeater $repeaters {
        set output [[$repeater findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $repeater} {
            $iterm disconnect
            $iterm connect [[$driver findITerm X] getNet]
          }
        }
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
      }
      set stripped 1
    }
    if {$kind eq "tree"} {
      $driver setLocation [expr {round($ram_x)}] [expr {round($ram_y) - 10 * $dbu}]
    } else {
      $driver setLocation {*}$port_location
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tap
    estimate_parasitics -placement
    lassign [ram_sides $ram_pins] input_slack output_slack hold_slack
    puts [format "  %s (%s): arrival %.3f ns, setup slack %.3f at its inputs and %.3f at its outputs' loads, hold slack %.3f at its inputs" \
      [$tap getName] $kind [mean_arrival $clock_pins] $input_slack $output_slack $hold_slack]
    if {min($input_slack, $output_slack) > [lindex $best 0]} {
      set best [list [expr {min($input_slack, $output_slack)}] $tap $kind]
    }
  }

  # CHOSEN TAP
  # A chain tap after the repeaters went would leave the RAM on one long wire,
  # which the clock net repair after this buffers again.
  lassign $best slack tap kind
  if {$kind eq "tree"} {
    $driver setLocation [expr {round($ram_x)}] [expr {round($ram_y) - 10 * $dbu}]
  } else {
    $driver setLocation {*}$port_location
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $tap
  estimate_parasitics -placement
  lassign [ram_sides $ram_pins] input_slack output_slack hold_slack
  puts [format "RAM clock %s chosen: %s (%s), arrival %.3f ns, setup slack %.3f at its inputs and %.3f at its outputs' loads, hold slack %.3f at its inputs" \
    $driver_name [$tap getName] $kind [mean_arrival $clock_pins] $input_slack $output_slack $hold_slack]
}
