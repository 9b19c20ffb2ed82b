lassign $argv out levels modes corners

# TOLERANCES
# ns, view less netlist, on the figures without derate
set slack_tolerance 0.30
set insertion_tolerance 0.15

# Inputs bounded with set_max_delay -ignore_clock_latency. The view has
# folded the clock insertion into its check at these pins, so its figure
# reads higher by about that insertion, and they are shown but not judged.
set bounded {rst_n trst_n power_fault}

set faults [list]
proc fault {text} {
  lappend ::faults $text
}

# {key fields} of a session's rows, with every line accounted for
proc read_rows {file} {
  set rows [dict create]
  if {![file readable $file]} {
    fault "[file tail [file dirname $file]]/[file tail $file] is missing"
    return $rows
  }
  set stream [open $file]
  set ended 0
  set status ""
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      end {
        set ended 1
      }
      status {
        set status [lindex $fields 1]
      }
      error {
        fault "$file: [lindex $fields 1]"
      }
      group_ocv - group_nominal {
        dict set rows [lrange $fields 0 1] [lrange $fields 2 end]
      }
      default {
        dict set rows [lindex $fields 0],[lindex $fields 1] [lrange $fields 1 end]
      }
    }
  }
  close $stream
  if {!$ended || $status ne "0"} {
    fault "$file: the session did not finish (exit $status)"
  }
  return $rows
}

proc difference {view netlist} {
  if {$view eq "none" && $netlist eq "none"} {
    return none
  }
  if {$view eq "none" || $netlist eq "none" || ![string is double -strict $view] || ![string is double -strict $netlist]} {
    return missing
  }
  return [format %.3f [expr {$view - $netlist}]]
}

# INPUTS
if {[file readable $out/inputs.txt]} {
  set stream [open $out/inputs.txt]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line ne ""} {
      fault [string map {"FAIL input: " ""} $line]
    }
  }
  close $stream
} else {
  fault "inputs.txt is missing"
}

set table [list]
set insertions [list]
set worst [dict create]
foreach level $levels {

  # TOPMETAL2
  set stream [open $out/$level/topmetal2.tsv]
  set text [read $stream]
  close $stream
  if {![regexp -line {^layer\tTopMetal2\t(\d+)\t} $text -> shapes] || ![regexp -line {^status\t0$} $text]} {
    fault "$level: the TopMetal2 count of the GDS did not finish"
  } elseif {$shapes > 0} {
    fault "$level: $shapes shapes on TopMetal2 in the GDS"
  }
  regexp -line {^layer\tTopMetal1\t(\d+)\t} $text -> topmetal1
  puts "$level GDS: [expr {[info exists shapes] ? $shapes : "?"}] shapes on TopMetal2, [expr {[info exists topmetal1] ? $topmetal1 : "?"}] on TopMetal1"
  unset -nocomplain shapes topmetal1

  # ABSTRACT
  foreach corner {slow typ fast} {
    set rows [read_rows $out/$level/abstract_$corner.tsv]
    if {$corner eq "slow"} {
      set lef [lsearch -inline -glob [dict keys $rows] lef_faults,*]
      if {$lef eq ""} {
        fault "$level: the LEF was not checked"
      } elseif {[lindex [split $lef ,] 1] ne "0"} {
        fault "$level LEF: [join [lrange [dict get $rows $lef] 1 end] {; }]"
      }
      dict for {key fields} $rows {
        if {[string match pins,* $key] || [string match supply,* $key] || [string match bar,* $key] || [string match obstructions,* $key]} {
          puts "$level LEF: [lindex [split $key ,] 0] [join $fields { }]"
        }
      }
    }
    foreach side {max min} {
      if {![dict exists $rows timing,$side]} {
        fault "$level abstract $corner: no $side timing through the block"
      } else {
        puts "$level abstract $corner: worst [expr {$side eq "max" ? "setup" : "hold"}] through the block [lindex [dict get $rows timing,$side] 1] ns"
      }
    }
  }

  # SLACK AND INSERTION
  foreach mode $modes {
    foreach corner $corners {
      set session $out/$level/${mode}_$corner
      set netlist [read_rows $session/netlist.tsv]
      set view [read_rows $session/view.tsv]
      set groups [lsort -unique [lmap key [dict keys $netlist] {
        expr {[lindex $key 0] eq "group_nominal" ? [lindex $key 1] : [continue]}
      }]]
      if {![llength $groups]} {
        fault "$level $mode $corner: no port group was timed"
      }
      foreach group $groups {
        foreach kind {group_nominal group_ocv} {
          if {![dict exists $view [list $kind $group]]} {
            fault "$level $mode $corner: $group is missing from the view session"
            continue
          }
          lassign [dict get $netlist [list $kind $group]] ports netlist_setup netlist_setup_path netlist_hold
          lassign [dict get $view [list $kind $group]] view_ports view_setup view_setup_path view_hold
          if {$ports ne $view_ports} {
            fault "$level $mode $corner: $group has $ports ports in the netlist and $view_ports in the view"
          }
          set setup [difference $view_setup $netlist_setup]
          set hold [difference $view_hold $netlist_hold]
          if {$kind eq "group_ocv"} {
            dict set ocv [list $level $mode $corner $group] [list $setup $hold]
            continue
          }
          set verdict PASS
          if {$group in $bounded} {
            set verdict "not judged"
          } else {
            foreach {check value} [list setup $setup hold $hold] {
              if {$value eq "missing"} {
                set verdict FAIL
                fault "$level $mode $corner $group: $check is timed on one side only"
              } elseif {$value ne "none" && abs($value) > $slack_tolerance} {
                set verdict FAIL
                fault "$level $mode $corner $group: $check differs by $value ns"
              }
              if {[string is double -strict $value]} {
                set key [list $level $corner $check]
                if {![dict exists $worst $key] || abs($value) > abs([dict get $worst $key])} {
                  dict set worst $key $value
                }
              }
            }
          }
          if {$setup eq "none" && $hold eq "none"} {
            set verdict "no check"
          }
          lappend table [list $level $mode $corner $group $ports $view_setup $netlist_setup $setup $view_hold $netlist_hold $hold $verdict]
        }
      }
      foreach clock {clk tck} {
        set in_netlist [dict exists $netlist insertion,$clock]
        set in_view [dict exists $view insertion,$clock]
        if {!$in_netlist && !$in_view} {
          continue
        }
        if {!$in_netlist || !$in_view} {
          fault "$level $mode $corner: insertion of $clock found on one side only"
          continue
        }
        lassign [dict get $netlist insertion,$clock] - netlist_early netlist_late
        lassign [dict get $view insertion,$clock] - view_early view_late
        set early [format %.3f [expr {$view_early - $netlist_early}]]
        set late [format %.3f [expr {$view_late - $netlist_late}]]
        set verdict PASS
        if {abs($early) > $insertion_tolerance || abs($late) > $insertion_tolerance} {
          set verdict FAIL
          fault "$level $mode $corner: insertion of $clock differs by $early ns earliest and $late ns latest"
        }
        lappend insertions [list $level $mode $corner $clock $view_early $netlist_early $early $view_late $netlist_late $late $verdict]
      }
    }
  }
}

# REPORT
puts ""
puts "Port groups, worst slack without derate, ns (view, netlist, view less netlist); tolerance $slack_tolerance ns"
puts [format "%-13s %-8s %-5s %-12s %5s %9s %9s %7s %9s %9s %7s  %s" level mode corner group ports \
  "setup v" "setup n" diff "hold v" "hold n" diff verdict]
foreach row $table {
  puts [format "%-13s %-8s %-5s %-12s %5s %9s %9s %7s %9s %9s %7s  %s" {*}$row]
}
puts ""
puts "Clock insertion without derate, ns (view, netlist, view less netlist); tolerance $insertion_tolerance ns"
puts [format "%-13s %-8s %-5s %-5s %9s %9s %7s %9s %9s %7s  %s" level mode corner clock \
  "early v" "early n" diff "late v" "late n" diff verdict]
foreach row $insertions {
  puts [format "%-13s %-8s %-5s %-5s %9s %9s %7s %9s %9s %7s  %s" {*}$row]
}
puts ""
puts "Largest view less netlist with the 5% derate of sign-off, ns (not judged):"
set ocv_worst [dict create]
if {[info exists ocv]} {
  dict for {key values} $ocv {
    lassign $key level mode corner group
    if {$group in $bounded} {
      continue
    }
    foreach check {setup hold} value $values {
      if {[string is double -strict $value]} {
        set id [list $level $corner $check]
        if {![dict exists $ocv_worst $id] || abs($value) > abs([dict get $ocv_worst $id])} {
          dict set ocv_worst $id $value
        }
      }
    }
  }
}
dict for {id value} $ocv_worst {
  puts "  [join $id { }] $value (without derate [expr {[dict exists $worst $id] ? [dict get $worst $id] : "-"}])"
}
puts ""
if {[llength $faults]} {
  puts "Faults:"
  foreach text $faults {
    puts "  $text"
  }
  puts "HANDOFF CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "HANDOFF CHECK PASSED: [llength $table] group rows and [llength $insertions] insertions within tolerance"
