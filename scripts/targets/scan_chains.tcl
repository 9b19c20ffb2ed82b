set lane_chains_path [setting TARGETS_LANE_CHAINS build/destage_lane/final_chains.txt]
set top_chains_path [setting TARGETS_TOP_CHAINS build/destage_top/final_chains.txt]
set stitch_limit 150.0                          ;# um, unless one end is a lockup latch
set balance_limit 2.0                           ;# percent of the shortest chain

# A chain list as {index {in out length elements}}, each element {flop|lockup name master} or {block instance chain}.
# A top chain starts in its lane, so its block line comes first, and only there.
proc read_chains {path blocks} {
  set stream [open $path]
  set chains [dict create]
  set number 0
  set current ""
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$current eq ""} {
      if {![regexp {^chain (\d+) (\S+) (\S+) length (\d+)$} $line -> index in out length]} {
        error "$path:$number: expected a chain header, not '$line'"
      }
      if {[dict exists $chains $index]} {
        error "$path:$number: chain $index appears twice"
      }
      set current $index
      set elements [list]
      continue
    }
    if {$line eq "end"} {
      if {$blocks && [lsearch -all -index 0 $elements block] ne "0"} {
        error "$path: chain $current does not start with its one lane segment"
      }
      dict set chains $current [dict create in $in out $out length $length elements $elements]
      set current ""
      continue
    }
    if {[regexp {^(\d+) (flop|lockup) (\S+) (\S+)$} $line -> position kind name master]} {
      set element [list $kind $name $master]
    } elseif {$blocks && [regexp {^(\d+) block (\S+) (\d+)$} $line -> position instance chain]} {
      set element [list block $instance $chain]
    } else {
      error "$path:$number: cannot read '$line'"
    }
    if {$position != [llength $elements]} {
      error "$path:$number: element $position out of order"
    }
    lappend elements $element
  }
  close $stream
  if {$current ne ""} {
    error "$path: chain $current has no end"
  }
  if {[dict size $chains] == 0} {
    error "$path holds no chain"
  }
  return $chains
}

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

proc center {block inst} {
  set box [$inst getBBox]
  list [um $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc synchronizer_stage {name} {
  return [regexp {(^|[./])meta\M} [string map {\\ {}} $name]]
}

# What drives a net, across buffers and delay cells: {driver crossed}, the
# driver as "port NAME" or "INSTANCE/PIN" and crossed the cells passed.
proc scan_driver {net} {
  set crossed [list]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return [list open $crossed]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list "port [$bterm getName]" $crossed]
        }
      }
      return [list "nothing on [$net getName]" $crossed]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $crossed]
    }
    lappend crossed [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  error "more than 100 buffers behind [$net getName]"
}

proc pin_net {block name pin} {
  set inst [find_instance $block $name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

# Every element of a level's list, checked against its database: {level kind name x y}
# in the top's coordinates, and the list's own faults.
proc resolve {block level elements offset faults_name} {
  upvar $faults_name faults
  set resolved [list]
  foreach element $elements {
    lassign $element kind name master
    set inst [find_instance $block $name]
    if {$inst eq "NULL"} {
      lappend faults "$level: $name is not in the database"
      continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      lappend faults "$level: $name is $actual, listed as $master"
    }
    if {($kind eq "flop" && ![string match sg13g2_sdf* $actual]) || ($kind eq "lockup" && ![string match sg13g2_dl* $actual])} {
      lappend faults "$level: $name ($actual) is no $kind"
    }
    lassign [center $block $inst] x y
    lappend resolved [list $level $kind $name [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]]
  }
  return $resolved
}

# READING AND EXPANSION
# The top's chains with each lane segment put in place, and what the lists get
# wrong against the databases.
set scan_error ""
set list_faults [list]
if {[catch {
  if {$lane eq "" || $top eq ""} {
    error "both databases are needed"
  }
  set lane_chains [read_chains $lane_chains_path 0]
  set top_chains [read_chains $top_chains_path 1]

  set lane_origin [list [um $lane [[$lane getDieArea] xMin]] [um $lane [[$lane getDieArea] yMin]]]
  set lane_segments [dict create]
  dict for {index chain} $lane_chains {
    dict set lane_segments $index [resolve $lane lane [dict get $chain elements] [list 0 0] list_faults]
  }

  set expanded [dict create]
  set used [dict create]
  dict for {index chain} $top_chains {
    set elements [list]
    foreach element [dict get $chain elements] {
      lassign $element kind name detail
      if {$kind ne "block"} {
        lappend elements {*}[resolve $top top [list $element] [list 0 0] list_faults]
        continue
      }
      set inst [find_instance $top $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "destage_lane"} {
        lappend list_faults "top: $name is no lane"
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        error "$name stands [$inst getOrient], and only R0 lanes are placed here"
      }
      if {![dict exists $lane_segments $detail]} {
        lappend list_faults "top: $name chain $detail is not in the lane's list"
        continue
      }
      if {[dict exists $used "$name $detail"]} {
        lappend list_faults "top: $name chain $detail is used twice"
      }
      dict set used "$name $detail" 1
      lassign [$inst getLocation] x y
      set shift [list [expr {[um $top $x] - [lindex $lane_origin 0]}] [expr {[um $top $y] - [lindex $lane_origin 1]}]]
      foreach entry [dict get $lane_segments $detail] {
        lassign $entry level kind element_name element_x element_y
        lappend elements [list $name $kind $element_name \
          [expr {$element_x + [lindex $shift 0]}] [expr {$element_y + [lindex $shift 1]}]]
      }
    }
    dict set expanded $index $elements
  }
} message]} {
  set scan_error $message
}

# Each fault goes to the log on its own indented line, ahead of its check's line.
proc log_faults {faults} {
  foreach fault $faults {
    puts "     $fault"
  }
}

# Runs a scan check once both lists have been read.
proc scan_item {name body} {
  if {$::scan_error ne ""} {
    result FAIL $name "no readable chain lists: $::scan_error"
    return
  }
  item $name "global lane_chains top_chains expanded used list_faults stitch_limit balance_limit\n$body"
}

scan_item scan-list {
  foreach {level block chains} [list lane $lane $lane_chains top $top $top_chains] {
    set seen [dict create]
    dict for {index chain} $chains {
      foreach port [list [dict get $chain in] [dict get $chain out]] {
        if {[$block findBTerm $port] eq "NULL"} {
          lappend list_faults "$level chain $index: no port $port"
        }
      }
      foreach element [dict get $chain elements] {
        if {[lindex $element 0] eq "block"} {
          continue
        }
        set name [string map {\\ {}} [lindex $element 1]]
        if {[dict exists $seen $name]} {
          lappend list_faults "$level: $name is on two chains"
        }
        dict set seen $name 1
      }
    }
    # Spare flops stay off the chains, which the spare checks hold them to.
    set unchained 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $seen [string map {\\ {}} [$inst getName]]]
          && ![regexp {^spare_\d+_} [$inst getName]]} {
        incr unchained
      }
    }
    if {$unchained} {
      lappend list_faults "$level: $unchained scan flops are on no chain"
    }
  }
  set lane_inputs [llength [lsearch -all -glob [lmap bterm [$lane getBTerms] {$bterm getName}] {scan_in*}]]
  if {[dict size $lane_chains] != $lane_inputs} {
    lappend list_faults "the lane has [dict size $lane_chains] chains for $lane_inputs scan inputs"
  }
  set segments [expr {[llength [lanes_of $top]] * [dict size $lane_chains]}]
  if {[dict size $used] != $segments} {
    lappend list_faults "[dict size $used] of $segments lane segments are on the top's chains"
  }

  # The length counts every element, the lane's included.
  dict for {index elements} $expanded {
    set stated [dict get [dict get $top_chains $index] length]
    if {$stated != [llength $elements]} {
      lappend list_faults "top chain $index states length $stated, and holds [llength $elements] elements"
    }
    set own [lrange [dict get [dict get $top_chains $index] elements] 1 end]
    if {[lindex $own 0 0] ne "flop" || [lindex $own end 0] ne "flop"} {
      lappend list_faults "top chain $index: its own segment does not start and end on a flop"
    }
  }
  dict for {index chain} $lane_chains {
    set elements [dict get $chain elements]
    if {[dict get $chain length] != [llength $elements]} {
      lappend list_faults "lane chain $index states length [dict get $chain length], and holds [llength $elements] elements"
    }
  }
  log_faults $list_faults
  list [expr {[llength $list_faults] == 0}] [expr {[llength $list_faults] ? "[llength $list_faults] faults: [join [lrange $list_faults 0 4] {, }]" \
    : "[dict size $top_chains] top chains with [dict size $used] lane segments, every scan flop on one chain, lengths as stated, every master in [file tail [file dirname $::lane_chains_path]]/[file tail $::lane_chains_path] and [file tail [file dirname $::top_chains_path]]/[file tail $::top_chains_path] as in the databases"}]
}

scan_item scan-chains {
  set inputs [dict create]
  set outputs [dict create]
  dict for {index chain} $top_chains {
    dict set inputs [dict get $chain in] 1
    dict set outputs [dict get $chain out] 1
  }
  set count [dict size $top_chains]
  list [expr {$count == 32 && [dict size $inputs] == 32 && [dict size $outputs] == 32}] \
    "$count chains on [dict size $inputs] scan inputs and [dict size $outputs] scan outputs (32)"
}

# PORTS AND THE LANE CROSSING
# Traced in the databases across buffers: a lane chain runs from its scan_in
# port to the first flop and from its exit latch to scan_out. A top chain runs
# from its scan_in port into its lane, from the lane's scan_out pin to its own
# first flop, and from its last flop through scan_out_buffer_N to scan_out.
proc expect_driver {level chain what found wanted} {
  upvar wrong wrong links links
  incr links
  set found [string map {\\ {}} $found]
  set wanted [string map {\\ {}} $wanted]
  if {$found ne $wanted} {
    lappend wrong "$level chain $chain: $what comes from $found, not $wanted"
  }
  return [expr {$found eq $wanted}]
}

scan_item scan-ports {
  set wrong [list]
  set links 0
  dict for {index chain} $lane_chains {
    set elements [dict get $chain elements]
    lassign [scan_driver [pin_net $lane [lindex $elements 0 1] SCD]] found
    expect_driver lane $index "the first flop" $found "port [dict get $chain in]"
    lassign [scan_driver [port_net $lane [dict get $chain out]]] found
    expect_driver lane $index [dict get $chain out] $found "[lindex $elements end 1]/Q"
  }
  dict for {index chain} $top_chains {
    lassign [lindex [dict get $chain elements] 0] -> instance lane_chain
    set own [lrange [dict get $chain elements] 1 end]
    lassign [scan_driver [pin_net $top $instance "scan_in\[$lane_chain\]"]] found
    expect_driver top $index "$instance/scan_in\[$lane_chain\]" $found "port [dict get $chain in]"
    lassign [scan_driver [pin_net $top [lindex $own 0 1] SCD]] found
    expect_driver top $index "the first flop" $found "$instance/scan_out\[$lane_chain\]"
    lassign [scan_driver [port_net $top [dict get $chain out]]] found crossed
    if {[expect_driver top $index [dict get $chain out] $found "[lindex $own end 1]/Q"] && "scan_out_buffer_$index" ni $crossed} {
      lappend wrong "top chain $index: [dict get $chain out] is not driven through scan_out_buffer_$index"
    }
  }
  log_faults $wrong
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "[llength $wrong] of $links connections wrong: [join [lrange $wrong 0 2] {, }]" \
    : "$links connections as listed, each top chain from its scan_in port into its lane, from the lane's scan_out pin to its own segment and through scan_out_buffer_N to its scan_out port"}]
}

scan_item scan-balance {
  set lengths [list]
  dict for {index elements} $expanded {
    lappend lengths [list [llength [lsearch -all -index 1 $elements flop]] $index]
  }
  set lengths [lsort -integer -index 0 $lengths]
  lassign [lindex $lengths 0] shortest shortest_chain
  lassign [lindex $lengths end] longest longest_chain
  if {$shortest == 0} {
    error "chain $shortest_chain holds no flop"
  }
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  list [expr {$spread <= $balance_limit}] [format "%d to %d flops (chains %d and %d), %.2f%% apart (at most %.0f%%)" \
    $shortest $longest $shortest_chain $longest_chain $spread $balance_limit]
}

# A stitch at a lockup latch may be long, and that includes the stitch from a
# lane's exit latch to the first flop of its top segment. The wire from a
# segment's last flop to its scan_out port is a port connection and no stitch.
scan_item scan-stitches {
  set long [list]
  set worst 0.0
  set count 0
  set at_latch 0
  set from_lane 0
  dict for {index elements} $expanded {
    for {set position 1} {$position < [llength $elements]} {incr position} {
      lassign [lindex $elements [expr {$position - 1}]] from_level from_kind from_name from_x from_y
      lassign [lindex $elements $position] to_level to_kind to_name to_x to_y
      incr count
      if {$from_kind eq "lockup" || $to_kind eq "lockup"} {
        incr at_latch
        if {$from_level ne "top" && $to_level eq "top"} {
          incr from_lane
        }
        continue
      }
      set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      set worst [expr {max($worst, $length)}]
      if {$length > $stitch_limit} {
        lappend long [format "top chain %d: %s to %s, %.1f um" $index $from_name $to_name $length]
      }
    }
  }
  log_faults $long
  set ports "the [dict size $expanded] wires from a last flop to scan_out are port connections and not counted"
  list [expr {[llength $long] == 0}] [expr {[llength $long] ? "[llength $long] of $count stitches over 150 um: [join [lrange $long 0 2] {, }]" \
    : [format "%d stitches, the longest without a lockup latch %.1f um (at most 150), %d at a lockup latch exempt (%d of them from a lane's exit latch into the top), %s" \
         $count $worst $at_latch $from_lane $ports]}]
}

# Each top chain crosses once, from its lane's exit latch into the top. The
# scan_in port's connection into the lane is the tester's input and no
# crossing between clock branches.
scan_item scan-lockups {
  set crossings 0
  set at_exit 0
  set entries 0
  set bare [list]
  dict for {index elements} $expanded {
    if {[lindex $elements 0 0] ne "top"} {
      incr entries
    }
    for {set position 1} {$position < [llength $elements]} {incr position} {
      lassign [lindex $elements [expr {$position - 1}]] from_level from_kind from_name
      lassign [lindex $elements $position] to_level to_kind to_name
      if {$from_level eq $to_level} {
        continue
      }
      incr crossings
      if {$from_level ne "top" && $from_kind eq "lockup"} {
        incr at_exit
      } elseif {$from_kind ne "lockup" && $to_kind ne "lockup"} {
        lappend bare "top chain $index: $from_level $from_name to $to_level $to_name"
      }
    }
  }
  log_faults $bare
  list [expr {[llength $bare] == 0 && $crossings > 0}] [expr {[llength $bare] ? "[llength $bare] of $crossings crossings without a lockup latch: [join [lrange $bare 0 2] {, }]" \
    : "$crossings crossings between the lanes and the top, each with a lockup latch at one end ($at_exit at the lane's exit latch), and $entries scan_in ports into the lanes, which are tester inputs and not counted"}]
}

# A top chain ends on the last flop of its own segment, a lane chain on the
# flop before its exit latch.
scan_item scan-ends {
  set wrong [list]
  set chains 0
  foreach {level chains_of} [list top [dict map {index elements} $expanded {set elements}] \
      lane [dict map {index chain} $lane_chains {lmap element [dict get $chain elements] {linsert $element 0 lane}}]] {
    dict for {index elements} $chains_of {
      incr chains
      set flops [lsearch -all -inline -index 1 $elements flop]
      if {[llength $flops] && [synchronizer_stage [lindex $flops end 2]]} {
        lappend wrong "$level chain $index ends on [lindex $flops end 2]"
      }
    }
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong {, }] \
    : "none of $chains chains (top and lane) ends on a synchronizer's first stage"}]
}
