source flow/common/procs.tcl
set_thread_count 4

# The top reads the lane's views from the base lane's folder.
if {[llength $blocks] > 0} {
  set blocks [list destage_lane $::env(ECO_LANE_VIEWS)]
}

# BASE
read_db $::env(ECO_BASE_ODB)
read_libraries $sram_macros $blocks
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use_cells
set_routing_layers -signal $::signal_layers -clock Metal2-Metal5
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CONNECTIONS
# The matcher's list moves pins between nets and names new nets. Spare cells
# and their tie nets are do-not-touch, which odb enforces on every connect,
# so the mark is lifted for the move and set again after it.
set touched [dict create]
set added [dict create]
set alternatives [dict create]
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 201 "ECO: cell $name is not in the base"
  }
  return $inst
}

proc with_touch {objects script} {
  set marked [list]
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $script
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc eco_disconnect {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [net_pins $net]
  }
  with_touch [list [$iterm getInst] $net] {
    $iterm disconnect
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 202 "ECO: $inst_name has no pin $pin"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  foreach touched_net [list $old $net] {
    if {$touched_net ne "NULL" && ![dict exists $::touched [$touched_net getName]]} {
      dict set ::touched [$touched_net getName] [net_pins $touched_net]
    }
  }
  with_touch [list $inst $old $net] {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  dict lappend ::added $net_name [list $inst_name $pin]
  puts "ECO: $inst_name/$pin to $net_name"
}

# Other base nets of the same function for a pin, nearest first.
proc eco_alternatives {inst_name pin nets} {
  dict set ::alternatives [list $inst_name $pin] $nets
}

global_route -start_incremental
source $::env(ECO_OPERATIONS)

# Nets left with no pin go; every other touched net loses its wire for the
# router to lay again. The base's wire is kept aside, so that a net that
# gets back its base pins can have it again.
set rerouted [list]
set base_wires [dict create]
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set marked [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    dict set base_wires $name $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset base_wires $name
    continue
  }
  $net setDoNotTouch $marked
  lappend rerouted $name
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 203 "ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
global_route -end_incremental
puts "ECO: [llength $rerouted] nets to route: [join $rerouted {, }]"

# DETAILED ROUTE
# The router reads a kept wire back from the database without its taper, so
# the clock tree's rule (0.36 um to Metal1, twice the kit's spacing) then
# holds at the pins too. On L35's wires its first pass found 481 Metal1
# spacing markers, every one at a clock net with a rule, and its repair
# passes moved the neighbours' wires. The nets that keep their wire lose the
# rule for the route, and the nets that the route lays keep theirs.
#
# The router then writes back every net that lost its rule, with each of
# its segments as a taper. A net whose shapes came back unchanged gets its
# base wire again, so that the rule stays on the segments that had it.
# Wires are compared on their encoding without the rule entries (opcode 3)
# and without the flag bits above each opcode, which mark the default width.
proc wire_shapes {wire} {
  set items [list]
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & 0x1f}]
    if {$opcode != 3} {
      lappend items [list $opcode [$wire getData $i]]
    }
  }
  return $items
}

proc detailed_route_kept {args} {
  set kept [dict create]
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set holder [odb::dbNet_create $::block eco_wire_holder]
    set base [odb::dbWire_create $holder]
    $base append [$net getWire]
    $base detach
    odb::dbNet_destroy $holder
    dict set kept $net [list $rule $base]
    $net setNonDefaultRule NULL
  }
  catch {detailed_route {*}$args} message options
  set changed 0
  dict for {net entry} $kept {
    lassign $entry rule base
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $base]} {
      odb::dbWire_destroy $wire
      $base attach $net
    } else {
      odb::dbWire_destroy $base
      puts "ECO: [$net getName] was routed again without its rule"
      incr changed
    }
  }
  puts "ECO: [expr {[dict size $kept] - $changed}] of [dict size $kept] nets with a rule have their base wire again"
  return -options $options $message
}

# A routed block can stop the router with DRT-1231 on a pin of a net that
# the change did not touch. That net loses its wire too and the route runs
# again.
set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $build_dir/logs/eco_drc.rpt]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route_kept {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    utl::error FLW 204 "ECO: detailed route failed: $message"
  }
  set parts [split $pin_name /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [lindex $parts end]] getNet]}]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 205 "ECO: detailed route failed at $pin_name, whose net has no wire to take up"
  }
  puts "ECO: DRT-1231 at $pin_name, net [$net getName] routed again"
  odb::dbWire_destroy [$net getWire]
  lappend rerouted [$net getName]
}

# ANTENNAS
# Diodes would be new cells. A net that the route leaves over the ratio gets
# jumpers to a higher layer in its global route, which only its routed wire
# shows (before detailed routing the check found nothing), and gives the
# pins that the change put on it to the next base net of the same function,
# if there is one. It is then routed again with another seed; three rounds at
# most. In the lane's rehearsal a rerouted base net came out at 205 against
# 200 on Metal3, and again when routed alone with the same seed.
set antenna_report $build_dir/logs/eco_antennas.rpt
for {set round 1} {[check_antennas -report_file $antenna_report] > 0} {incr round} {
  set handle [open $antenna_report]
  set names [list]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  if {$round > 3} {
    utl::error FLW 206 "ECO: [llength $names] nets break the antenna rule: [join $names {, }]"
  }
  repair_antennas -jumper_only -iterations 1
  global_route -start_incremental
  foreach name $names {
    set moved [list]
    if {[dict exists $added $name]} {
      foreach entry [dict get $added $name] {
        lassign $entry inst_name pin
        set now [[[eco_inst $inst_name] findITerm $pin] getNet]
        if {$now eq "NULL" || [$now getName] ne $name || ![dict exists $alternatives $entry]
            || [llength [dict get $alternatives $entry]] == 0} {
          continue
        }
        set others [dict get $alternatives $entry]
        dict set alternatives $entry [lrange $others 1 end]
        eco_connect $inst_name $pin [lindex $others 0]
        lappend moved [lindex $others 0]
      }
    }
    puts "ECO: antenna round $round on $name[expr {[llength $moved] ? ", its new pins moved to [join $moved {, }]" : ""}]"
    foreach other [concat [list $name] $moved] {
      set net [$block findNet $other]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $base_wires $other] && [net_pins $net] eq [dict get $touched $other]} {
        [dict get $base_wires $other] attach $net
        dict unset base_wires $other
        set rerouted [lsearch -all -inline -not -exact $rerouted $other]
        puts "ECO: $other has its base pins and wire again"
        continue
      }
      if {[dict exists $base_wires $other]} {
        odb::dbWire_destroy [dict get $base_wires $other]
        dict unset base_wires $other
      }
      lappend rerouted $other
    }
  }
  global_route -end_incremental
  detailed_route_kept {*}[lreplace $route_args 3 3 [expr {$round + 1}]]
}
dict for {name wire} $base_wires {
  odb::dbWire_destroy $wire
}
if {![design_is_routed]} {
  utl::error FLW 207 "ECO: the design has unrouted nets"
}
set markers 0
if {[file exists $build_dir/logs/eco_drc.rpt]} {
  set handle [open $build_dir/logs/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
}
if {$markers > 0} {
  utl::error FLW 208 "ECO: $markers router markers remain"
}

# REPORTS
set handle [open $build_dir/eco_rerouted.txt w]
puts $handle [join [lsort -unique $rerouted] "\n"]
close $handle
puts "ECO: [llength [lsort -unique $rerouted]] nets rerouted, cells $cells_before before and [llength [$block getInsts]] after"
save_stage 5_5_eco
