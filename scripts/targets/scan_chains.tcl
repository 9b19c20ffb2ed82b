set lane_chains_path [setting TARGETS_LANE_CHAINS build/destage_lane/scan_chains.txt]
set top_chains_path [setting TARGETS_TOP_CHAINS build/destage_top/scan_chains.txt]
set stitch_limit 150.0                          ;# um, unless one end is a lockup latch
set balance_limit 2.0                           ;# percent of the shortest chain

# A chain list as {index {in out length elements}}, each element {flop|lockup name master} or {block instance chain}.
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
    set unchained 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $seen [string map {\\ {}} [$inst getName]]]} {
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
  dict for {index elements} $expanded {
    set flops [llength [lsearch -all -index 1 $elements flop]]
    set stated [dict get [dict get $top_chains $index] length]
    if {$stated != $flops && $stated != [llength $elements]} {
      lappend list_faults "top chain $index states length $stated, and holds $flops flops in [llength $elements] elements"
    }
  }
  dict for {index chain} $lane_chains {
    set elements [dict get $chain elements]
    set flops [llength [lsearch -all -index 0 $elements flop]]
    if {[dict get $chain length] != $flops && [dict get $chain length] != [llength $elements]} {
      lappend list_faults "lane chain $index states length [dict get $chain length], and holds $flops flops in [llength $elements] elements"
    }
  }
  list [expr {[llength $list_faults] == 0}] [expr {[llength $list_faults] ? "[llength $list_faults] faults: [join [lrange $list_faults 0 4] {, }]" \
    : "[dict size $top_chains] top chains with [dict size $used] lane segments, every scan flop on one chain, lengths as stated"}]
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

scan_item scan-stitches {
  set long [list]
  set worst 0.0
  set count 0
  dict for {index elements} $expanded {
    for {set position 1} {$position < [llength $elements]} {incr position} {
      lassign [lindex $elements [expr {$position - 1}]] -> from_kind from_name from_x from_y
      lassign [lindex $elements $position] -> to_kind to_name to_x to_y
      incr count
      if {$from_kind eq "lockup" || $to_kind eq "lockup"} {
        continue
      }
      set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      set worst [expr {max($worst, $length)}]
      if {$length > $stitch_limit} {
        lappend long [format "chain %d: %s to %s, %.1f um" $index $from_name $to_name $length]
      }
    }
  }
  list [expr {[llength $long] == 0}] [expr {[llength $long] ? "[llength $long] of $count stitches over 150 um: [join [lrange $long 0 2] {, }]" \
    : [format "%d stitches, the longest without a lockup latch %.1f um (at most 150)" $count $worst]}]
}

scan_item scan-lockups {
  set crossings 0
  set bare [list]
  dict for {index elements} $expanded {
    for {set position 1} {$position < [llength $elements]} {incr position} {
      lassign [lindex $elements [expr {$position - 1}]] from_level from_kind from_name
      lassign [lindex $elements $position] to_level to_kind to_name
      if {$from_level eq $to_level} {
        continue
      }
      incr crossings
      if {$from_kind ne "lockup" && $to_kind ne "lockup"} {
        lappend bare "chain $index: $from_level $from_name to $to_level $to_name"
      }
    }
  }
  list [expr {[llength $bare] == 0 && $crossings > 0}] [expr {[llength $bare] ? "[llength $bare] of $crossings crossings without a lockup latch: [join [lrange $bare 0 2] {, }]" \
    : "$crossings crossings between the top and the lanes, each with a lockup latch at one end"}]
}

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
