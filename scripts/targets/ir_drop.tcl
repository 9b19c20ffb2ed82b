set lane_signoff [setting TARGETS_LANE_SIGNOFF build/signoff/destage_lane]
set top_signoff [setting TARGETS_TOP_SIGNOFF build/signoff/destage_top]
set ir_scale 1.25                               ;# sustained destage to the rated load
set ir_limit 2.0                                ;# percent per rail, levels added

proc read_csv_line {line} {
  return [lmap field [split [string trim $line] ,] {string trim $field {" }}]
}

# The worst static drop on each rail of a level, from its sign-off run: {net {percent millivolts instance}}.
# Each figure of report.json is held against the voltage of its instance in ir/NET.voltage.csv.
proc level_drops {folder block} {
  set stream [open $folder/report.json]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report checks ir items]} {
    error "$folder/report.json holds no ir check"
  }
  # The supply is that of the corner that the power check names (typ_1p20V_25C: 1.20 V).
  set supply ""
  if {[dict exists $report checks power items]} {
    foreach entry [dict get $report checks power items] {
      if {[dict get $entry name] eq "total"} {
        regexp {corner \S+?_(\d+)p(\d+)V_} [dict get $entry text] -> volts fraction
        set supply $volts.$fraction
      }
    }
  }
  if {![string is double -strict $supply]} {
    error "$folder/report.json gives no corner for the power"
  }
  set drops [dict create]
  foreach entry [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $entry name] -> net]} {
      continue
    }
    set text [dict get $entry text]
    if {![regexp {^([-+0-9.eE]+) % \(at most [^)]*\), ([-+0-9.eE]+) mV at (\S+) \(} $text -> percent millivolts instance]} {
      error "$folder/report.json: drop/$net reads '$text'"
    }
    set stem [regsub -all {[^\w.!-]} $net _]
    set stream [open $folder/ir/$stem.voltage.csv]
    set header [read_csv_line [gets $stream]]
    set name_column [lsearch -exact $header Instance]
    set voltage_column [lsearch -exact $header Voltage]
    if {$name_column < 0 || $voltage_column < 0} {
      close $stream
      error "$folder/ir/$stem.voltage.csv has no Instance and Voltage columns"
    }
    set voltage ""
    while {[gets $stream line] >= 0} {
      set fields [read_csv_line $line]
      if {[string map {\\ {}} [lindex $fields $name_column]] eq $instance} {
        set voltage [lindex $fields $voltage_column]
        break
      }
    }
    close $stream
    if {$voltage eq ""} {
      error "$folder/ir/$stem.voltage.csv has no row for $instance"
    }
    set supply_net [$block findNet $net]
    if {$supply_net eq "NULL"} {
      error "$net is not a net of [$block getName]"
    }
    if {[$supply_net getSigType] eq "GROUND"} {
      set seen [expr {1e3 * $voltage}]
    } else {
      set seen [expr {1e3 * ($supply - $voltage)}]
    }
    if {abs($seen - $millivolts) > max(0.01, 0.01 * abs($millivolts))
        || abs(100.0 * $millivolts * 1e-3 / $supply - $percent) > max(0.001, 0.01 * $percent)} {
      error [format "%s %s: report.json gives %s mV at %s, ir/%s.voltage.csv %.4g mV" $folder $net $millivolts $instance $stem $seen]
    }
    dict set drops $net [list $percent $millivolts $instance]
  }
  if {[dict size $drops] == 0} {
    error "$folder/report.json has no drop/NET item in its ir check"
  }
  return $drops
}

set ir_error ""
if {[catch {
  if {$lane eq "" || $top eq ""} {
    error "both databases are needed"
  }
  set lane_drops [level_drops $lane_signoff $lane]
  set top_drops [level_drops $top_signoff $top]
  if {[lsort [dict keys $lane_drops]] ne [lsort [dict keys $top_drops]]} {
    error "the lane's rails ([dict keys $lane_drops]) are not the top's ([dict keys $top_drops])"
  }
} message]} {
  set ir_error $message
}

if {$ir_error ne ""} {
  result FAIL ir-drop "no readable IR result: $ir_error"
} else {
  foreach net [lsort [dict keys $top_drops]] {
    lassign [dict get $lane_drops $net] lane_percent
    lassign [dict get $top_drops $net] top_percent
    set total [expr {$ir_scale * ($lane_percent + $top_percent)}]
    result [expr {$total <= $ir_limit ? "PASS" : "FAIL"}] ir-$net [format \
      "lane %.3f%% + top %.3f%% at sustained power, %.3f%% at %.2f times (at most %.1f%%)" \
      $lane_percent $top_percent $total $ir_scale $ir_limit]
  }
}
