source flow/common/procs.tcl
# Three rounds: the first on the detailed route (ECO_IN 5_2_route), each
# later one on the extraction of the round before, whose new and resized cells
# that round could only estimate. In runs L19 and T16 a single round ended at
# -0.115 and -0.165 ns, where its own estimate read +0.091 and +0.045 ns.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_round $::env(ECO_ROUND)
# New cells and nets are named after the round, with a leading letter, since
# a Verilog name cannot begin with a digit.
set eco_tag "eco_$eco_out"
open_stage $eco_in 1

# PARASITICS
# The routed wires at sign-off's corners drive the repair.
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/${eco_in}_slow.spef
read_spef -corner fast $build_dir/${eco_in}_fast.spef
# The worst slack itself; sta::worst_slack_cmd stops at zero.
proc worst_path_slack {kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 46 "no timed path for $kind"
  }
  return $worst
}
# PORT REGISTERS
# Sign-off holds each register on a port path within 0.5 ns of those
# registers' mean clock arrival, at every corner. Here they are the clk
# registers that start a path to an output or end one from an input other
# than scan_en and test_mode, which sign-off's modes hold by case analysis.
# On T22's routed top this gives 1,538 registers at a mean of 4.039 ns
# where sign-off counted 784 at 3.868 ns in its functional mode; the one
# register that sign-off found over (0.540 ns) read 0.589 ns over here.
# Returns {mean {arrival instance} ...} of those over LIMIT after the mean.
proc late_port_registers {limit} {
  set clocked [dict create]
  foreach cell [all_registers -clock [get_clocks clk] -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set inputs [list]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set cells [list]
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $path startpoint]} cell]} {
      lappend cells $cell
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $path endpoint]} cell]} {
      lappend cells $cell
    }
  }
  set arrivals [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $clocked $name] || ![string match sg13g2_sdf* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set arrivals [sta::sta_to_db_inst $cell] $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    utl::error FLW 48 "no port register has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late [list]
  dict for {inst arrival} $arrivals {
    if {$arrival > $mean + $limit} {
      lappend late [list $arrival $inst]
    }
  }
  puts [format "port registers: %d at a mean of %.3f ns, %d over %.2f ns after it" \
    [dict size $arrivals] $mean [llength $late] $limit]
  return [concat [list $mean] [lsort -real -decreasing -index 0 $late]]
}

set setup_before [worst_path_slack max]
set hold_before [worst_path_slack min]
puts [format "ECO round %d, extracted %s: setup %.3f ns, hold %.3f ns" $eco_round $eco_in $setup_before $hold_before]
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ROUTER MARKERS OF THE INPUT
set drc_report [expr {$eco_in eq "5_2_route" ? "$build_dir/logs/route_drc.rpt" : "$build_dir/logs/${eco_in}_drc.rpt"}]
if {![file readable $drc_report]} {
  utl::error FLW 47 "$drc_report is missing"
}
set handle [open $drc_report]
set drc_text [read $handle]
close $handle
set markers [regexp -all {violation type} $drc_text]
puts "ECO round $eco_round: $markers router markers in $eco_in"

# A later round with nothing to mend saves its input as it is.
if {$eco_in ne "5_2_route" && $setup_before >= 0 && $hold_before >= 0 && $markers == 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::max_fanout_violation_count] == 0 && [check_antennas] == 0
    && [llength [late_port_registers 0.4]] == 1} {
  puts "ECO round on $eco_in: nothing to mend"
  file copy -force $drc_report $build_dir/logs/${eco_out}_drc.rpt
  save_stage $eco_out
  exit
}

# FANOUT
# The kit's limit of 8 counts every input, the diodes beside the lanes' pins
# too. Design repair met such a net in run T16 with one buffer that drove 23
# inputs and 24 diodes. Before repair, the loads of a net over the limit go to
# buffers by position, each diode with the input nearest to it and at most
# eight pins a buffer. Nets that a lane drives are left alone, since its
# views carry no limit. Clock nets count too: in the first try of run L25
# antenna repair put four diodes on a clock net that drove five buffers.
proc fanout_violators {} {
  set found [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set loads 0
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven [expr {![[[$iterm getInst] getMaster] isBlock]}]
      } else {
        incr loads
      }
    }
    if {$driven && $loads > 8} {
      lappend found $net
    }
  }
  return $found
}

# NET NAMES
# The clock tree stage named its own branch and leaf nets after their
# buffers. Sign-off reads a net that shares its name with an instance as
# having no parasitics, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# REPAIR
# The routed wires of a few weak gates came out longer than global routing
# had them, and setup then missed by up to 0.08 ns at sign-off. Cells that
# exist keep their places. New and resized cells move, and the nets whose
# pins moved or changed lose their wires and are routed again; the RAMs and
# other fixed cells keep theirs. A repair with the margins of global route,
# which also took the RAMs' nets for changed, touched 913 nets, whose detailed
# route did not converge, so this one keeps to what sign-off misses.
remove_fillers
set placed [dict create]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  } else {
    dict set fixed [$inst getName] 1
  }
}
global_route -start_incremental

# CLOCK CHAIN ON ROUTED WIRES
# The tree stage sizes the chain at the top's clock port on placement
# estimates. On the routed top of run T29 the top's registers came 0.104 ns
# after the lanes' where the estimate had put them 0.052 ns before, and the
# flash ports' input paths into the lanes lost that much setup. The first
# round takes buffers off the chain's end while the top stays more than half
# a buffer after the lanes.
if {$eco_round == 1 && [llength $blocks] > 0} {
  set latency_file [dict get $blocks destage_lane]/destage_lane_slow.latency
  set lane_latency ""
  set handle [open $latency_file]
  foreach line [split [read $handle] "\n"] {
    regexp {^mean\s+(\S+)} $line -> lane_latency
  }
  close $handle
  if {![string is double -strict $lane_latency]} {
    utl::error FLW 49 "$latency_file gives no mean"
  }
  set lane_pins [list]
  foreach inst [$block getInsts] {
    if {[dict exists $blocks [[$inst getMaster] getName]]} {
      lappend lane_pins [get_pins "[$inst getName]/clk"]
    }
  }
  set trimmed 0
  while {1} {
    set lane_mean [expr {[tcl::mathop::+ {*}[lmap pin $lane_pins {get_property $pin arrival_max_rise}]] \
      / [llength $lane_pins] + $lane_latency}]
    set top_mean [report_register_arrivals "routed top, $trimmed chain buffers removed"]
    puts [format "clock chain: lanes' registers %.3f ns, top's %.3f ns" $lane_mean $top_mean]
    set chain_end [$block findInst clock_delay_$trimmed]
    if {$top_mean - $lane_mean < 0.05 || $chain_end eq "NULL" || [$block findInst clock_delay_[expr {$trimmed + 1}]] eq "NULL"} {
      break
    }
    set input [[$chain_end findITerm A] getNet]
    set output [[$chain_end findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $chain_end} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    odb::dbInst_destroy $chain_end
    odb::dbNet_destroy $output
    incr trimmed
  }
  puts "clock chain: $trimmed buffers removed"
}

# PORT BUFFERS
# Stitching puts the lane's scan ports straight on the chains' first flops and
# exit latches. Sign-off wants a buffer at every port that switches, so each
# port whose net meets a cell other than a buffer gets one beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set others [list]
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${eco_tag}_port_buffer_$port_buffers"]
  set inner [odb::dbNet_create $block "${eco_tag}_port_buffer_${port_buffers}_net"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  incr port_buffers
}
connect_supplies
puts "ports without a buffer: $port_buffers buffered"

# RAM OUTPUTS
# A RAM output may drive 64 fF at the slow corner. Repair left u_ram1's
# A_DOUT[23] on a 214 um wire to a repeater in run L24, 64.54 fF at sign-off;
# each of the three rounds found it over the limit and did not mend it. Each
# RAM output whose net reaches a load over 150 um from the pin gets a buffer
# beside the pin, which legalization moves out of the RAM's halo (30 of the
# lane's 256 outputs in L24).
set ram_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set loads [list]
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      lappend loads $other
      lassign [$other getAvgXY] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far <= 150 * $dbu || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${eco_tag}_ram_out_$ram_buffers"]
    set branch [odb::dbNet_create $block "${eco_tag}_ram_out_${ram_buffers}_net"]
    $branch setSigType SIGNAL
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach load $loads {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr ram_buffers
  }
}
connect_supplies
puts "RAM outputs over 150 um: $ram_buffers buffered"

# CLOCK PIN SLEW
# A few registers that the tree builder hung on trunk nets, far from the
# driver, see over 0.15 ns of slew at the typical corner, about 0.22 ns at the
# slow one. Each gets a buffer of its own beside it, fed from that net; timing
# repair then takes up the buffer's delay.
set slow_clock_pins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq "" || [get_property $pin slew_max] <= 0.22} {
    continue
  }
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  new_clock_buffer sg13g2_buf_8 "${eco_tag}_clock_pin_buffer_$slow_clock_pins" $x $y $net [list $iterm]
  incr slow_clock_pins
}
connect_supplies
puts "clock pins over 0.22 ns at the slow corner: $slow_clock_pins buffered"

# EXIT LATCHES
# The lane's scan exit latches drive scan_out alone, whose budget in the
# functional modes leaves about 15 ps with the latch clocked at the
# registers' mean. In the first try of run L25 the tree stage's estimate had
# them 0.048 ns before the mean, and sign-off read them 0.088 ns after it
# (-0.064 ns at scan_out[5]). On the routed wires, a latch less than 0.15 ns
# before the mean moves its gate pin to another net of its own branch with
# room under the fanout limit, where the arrival at that net's nearest pin
# and 0.5 ps a micron of wire from it come nearest to 0.15 ns before the
# mean, and not over 0.1 ns before that: straight on a net with a pin within
# 300 um, or through a buffer of its own beside the latch (0.12 ns) from one
# with a pin within 400 um. Both nets are routed again. Measured from the
# buffer of the net alone and unbounded, the second try of L25 put seven
# latches on the clock port's delay chain, 2.7 ns ahead of the registers.
proc pin_arrival {inst pin {edge rise}} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    return ""
  }
  set arrival [get_property $found arrival_max_$edge]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}
set dbu [$block getDbUnitsPerMicron]

# Moves the clock pin PIN of INST, now at ARRIVAL, to the net of its own
# branch that brings it nearest TARGET and not over 0.1 ns before it, and at
# least 0.05 ns earlier than now: straight on a net with a pin within 300 um,
# or through a buffer named NAME beside the cell (0.12 ns) from one with a pin
# within 400 um, at 0.5 ps a micron of wire. Returns the message for the log,
# or "" where no net serves.
proc move_clock_pin {inst pin arrival target name} {
  global block dbu
  set clock_pin [$inst findITerm $pin]
  lassign [$inst getLocation] x y
  set old_net [$clock_pin getNet]
  set best ""
  set best_error 1e9
  set best_buffered 0
  foreach net [branch_nets $old_net] {
    if {$net eq $old_net || [llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin_time [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
      if {$pin_time eq ""} {
        continue
      }
      foreach {buffered reach delay} {0 300 0.0 1 400 0.12} {
        set estimate [expr {$pin_time + 0.0005 * $distance + $delay}]
        set error [expr {abs($estimate - $target)}]
        if {$distance <= $reach && $error < $best_error && $estimate < $arrival - 0.05 && $estimate > $target - 0.1} {
          set best $net
          set best_error $error
          set best_buffered $buffered
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  $clock_pin disconnect
  if {$best_buffered} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    $clock_pin connect $leaf
  } else {
    $clock_pin connect $best
  }
  foreach net [list $old_net $best] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return "[$best getName][expr {$best_buffered ? " through a buffer" : ""}]"
}

set exit_moves 0
set unserved [list]
set register_mean [report_register_arrivals "exit latches' reference"]
set target [expr {$register_mean - 0.15}]
# A latch opens on the falling edge, which the tree brings about 0.1 ns later
# than the rising one that the moves estimate with. In run L28 the third
# round left the latches' rising edge 0.03 ns before the mean and their
# falling edge 0.08 ns after it (-0.223 ns at scan_out[0]). The falling
# edge's arrival counts from half a period.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set group_lag 0.0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_exit_* [$inst getName]]} {
    continue
  }
  set arrival [pin_arrival $inst GATE_N]
  set opening [pin_arrival $inst GATE_N fall]
  if {$arrival eq "" || $opening eq ""} {
    continue
  }
  set lag [expr {min(0.3, max(0.0, $opening - $half_period - $arrival))}]
  set group_lag [expr {max($group_lag, $lag)}]
  if {$arrival <= $target - $lag} {
    continue
  }
  set moved [move_clock_pin $inst GATE_N $arrival [expr {$target - $lag}] "${eco_tag}_exit_clock_$exit_moves"]
  if {$moved eq ""} {
    lappend unserved $inst
    continue
  }
  puts [format "exit latch %s: %.3f ns against the registers' mean %.3f ns, gate moved to %s" \
    [$inst getName] $arrival $register_mean $moved]
  incr exit_moves
}
connect_supplies
puts "exit latches moved up: $exit_moves"

# The latches that no net near them can serve share a buffer at their centre,
# fed from the net of their branch that brings them nearest 0.15 ns before
# the mean. On L25's routed trunk a buffer's wire took about 0.15 ps a micron
# (0.08 ns over 560 um), and the buffer with eight latches about 0.15 ns.
if {[llength $unserved] > 0} {
  set xs [list]
  set ys [list]
  set earliest ""
  foreach inst $unserved {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set arrival [pin_arrival $inst GATE_N]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set old_nets [lsort -unique [lmap inst $unserved {[$inst findITerm GATE_N] getNet}]]
  set best ""
  set best_error 1e9
  foreach net [branch_nets [lindex $old_nets 0]] {
    if {[lsearch -exact $old_nets $net] >= 0 || [llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      set pin_time [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
      if {$pin_time ne "" && $distance <= 1000} {
        set estimate [expr {$pin_time + 0.00015 * $distance + 0.15}]
        if {$nearest eq "" || $estimate < $nearest} {
          set nearest $estimate
        }
      }
    }
    set group_target [expr {$target - $group_lag}]
    if {$nearest ne "" && abs($nearest - $group_target) < $best_error && $nearest < $earliest - 0.05 \
        && $nearest > $group_target - 0.1} {
      set best $net
      set best_error [expr {abs($nearest - $group_target)}]
    }
  }
  if {$best ne ""} {
    new_clock_buffer sg13g2_buf_8 "${eco_tag}_exit_clock" $x $y $best [lmap inst $unserved {$inst findITerm GATE_N}]
    foreach net [concat $old_nets [list $best]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    connect_supplies
    puts "exit latches on a buffer of their own from [$best getName]: [llength $unserved]"
  } else {
    puts "exit latches that no net serves: [llength $unserved]"
  }
}

# LATE PORT REGISTERS
# In run T22 the last register of one scan chain,
# u_sorter.u_merge.a_write_data[20], hung on a delay buffer that the tree
# stage's balance had put in front of an early leaf, 514 um from the net that
# fed it. On the routed wires the buffer took 0.48 ns with its input wire, and
# sign-off read the register 0.540 ns after the port registers' mean (4.408
# against 3.868 ns at the slow corner). A port register over 0.4 ns after the
# mean here moves its clock pin as an exit latch does, to the net of its
# branch that brings it nearest 0.1 ns after the mean.
set late_moves 0
set late_registers [late_port_registers 0.4]
set port_mean [lindex $late_registers 0]
foreach entry [lrange $late_registers 1 end] {
  lassign $entry arrival inst
  set name [$inst getName]
  set moved [move_clock_pin $inst CLK $arrival [expr {$port_mean + 0.1}] "${eco_tag}_port_clock_$late_moves"]
  if {$moved eq ""} {
    puts [format "late port register %s: %.3f ns, no net serves" $name $arrival]
    continue
  }
  puts [format "late port register %s: %.3f ns against the port registers' mean %.3f ns, clock moved to %s" \
    $name $arrival $port_mean $moved]
  incr late_moves
}
connect_supplies
puts "late port registers moved: $late_moves"

# Sign-off's typical corner holds the RAMs' pins to a slew and capacitance a
# fifth below the slow corner's.
proc split_wide_nets {prefix} {
  set block [ord::get_db_block]
  set fanout_split 0
  foreach net [fanout_violators] {
    set inputs [list]
    set diodes [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [list $x $y $iterm]
      } else {
        lappend inputs [list $x $y $iterm]
      }
    }
    set clusters [dict create]
    foreach input $inputs {
      dict set clusters [lindex $input 2] [list [lindex $input 2]]
    }
    foreach diode $diodes {
      lassign $diode x y iterm
      set nearest [lindex $inputs 0 2]
      set nearest_distance ""
      foreach input $inputs {
        set distance [expr {abs([lindex $input 0] - $x) + abs([lindex $input 1] - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest [lindex $input 2]
          set nearest_distance $distance
        }
      }
      dict lappend clusters $nearest $iterm
    }
    set groups [list]
    set group [list]
    foreach input [lsort -integer -index 0 $inputs] {
      set members [dict get $clusters [lindex $input 2]]
      if {[llength $group] + [llength $members] > 8} {
        lappend groups $group
        set group [list]
      }
      lappend group {*}$members
    }
    lappend groups $group
    set index 0
    foreach group $groups {
      set xs [list]
      set ys [list]
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set name "${prefix}_${fanout_split}_$index"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType [$net getSigType]
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      incr index
    }
    puts "fanout split: [$net getName], [llength $inputs] inputs and [llength $diodes] diodes on [llength $groups] buffers"
    incr fanout_split
  }
  connect_supplies
  puts "nets over the fanout limit split: $fanout_split"
}

# Design repair can buffer such a net again as a whole, so the split runs
# before it and after it.
split_wide_nets ${eco_tag}_fanout
repair_design -slew_margin 20 -cap_margin 20
split_wide_nets ${eco_tag}_repair_fanout

# Buffer removal would take out port buffers, which sign-off wants. The
# rerouted nets come out longer than the repair estimates them: in run L21
# the second round read -0.566 ns, stopped at its margin of 0.05 after two
# resizes, and the extraction then read -0.417. The margin grows by round,
# and the last round only resizes and swaps pins, which move no net far.
set setup_margin [dict get {1 0.15 2 0.2 3 0.3} $eco_round]
if {$eco_round < 3} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -sequence "sizeup,swap"
}
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
puts [format "ECO round %d, repair's estimate: setup %.3f ns, hold %.3f ns" $eco_round \
  [worst_path_slack max] [worst_path_slack min]]
puts "flash port buffers fenced: [fence_flash_buffers]"
# Only cells that kept their master stay put; a resized cell locked in place
# overlapped its neighbours.
set locked [list]
dict for {name state} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] eq [lindex $state 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A resized register that legalisation took over 10 um from its place goes
# back to its old size and place, and the new and resized cells are placed
# again around it. In the lane of run L33 an upsize moved one scan flop 60 um,
# past a spare group beside it, and its chain stitch grew from 146 to 170 um
# against the 150 allowed.
set dbu [$block getDbUnitsPerMicron]
set reverted [list]
dict for {name state} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign $state master location
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  if {abs($new_x - $x) + abs($new_y - $y) > 10 * $dbu} {
    $inst swapMaster $master
    $inst setLocation $x $y
    lappend reverted $inst
  }
}
if {[llength $reverted] > 0} {
  foreach inst [concat $locked $reverted] {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [concat $locked $reverted] {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: registers returned to their size and place: [llength $reverted]"
check_placement -verbose
puts "ECO: buffers that drove nothing, removed: [remove_idle_buffers]"
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $fixed $name] || ([dict exists $placed $name] \
      && [dict get $placed $name] eq [list [$inst getMaster] [$inst getLocation]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}

# ROUTER LEFTOVERS
# The detailed router leaves a few shorts that its own passes, which rip up
# only around each marker, do not clear: in runs L21 and L22 address nets of
# the parity RAMs against the RAMs' Metal5 straps. The nets of the markers
# that the route before left are routed again from the global route.
set marker_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} $drc_text]]
set leftovers 0
foreach entry $marker_nets {
  set net [$block findNet [string map {\\ {}} [string range $entry 4 end]]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr leftovers
  }
}
puts "ECO: $leftovers nets of the route's markers routed again"
global_route -end_incremental
puts "ECO: $touched nets rerouted"

# ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $build_dir/logs/${eco_out}_drc.rpt]
detailed_route {*}$route_args

# ANTENNAS
# On routed wires the router asks for one iteration (GRT-0121). Every cell
# but the new diodes stays put: in run L19 a second round legalized all
# 23,542 cells again and its detailed route took 30 passes.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  set locked [list]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/logs/${eco_out}_antennas.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage $eco_out
