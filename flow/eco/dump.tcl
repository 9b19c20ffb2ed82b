source flow/common/procs.tcl
set_thread_count 4

# The top reads the lane's views from the base lane's folder.
if {[llength $blocks] > 0} {
  set blocks [list destage_lane $::env(ECO_LANE_VIEWS)]
}

# NETLIST
# The base's routed database, or a synthesized netlist linked against the
# level's cells, RAMs and (in the top) the base lane's abstract.
set source $::env(ECO_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_physical $sram_macros $blocks
  read_libraries $sram_macros $blocks
  read_verilog $source
  link_design $level
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# LISTING
# One record a line: master and its signal pins, cell with its centre in um,
# port, and every signal connection.
set handle [open $::env(ECO_DUMP) w]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  puts $handle "master $name [expr {[$master isBlock] ? "block" : "cell"}]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $handle "pin $name [$mterm getName] [$mterm getIoType]"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts $handle "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] [$inst isDoNotTouch]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle "port [$bterm getName] [$bterm getIoType] [$net getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  puts $handle "net $name [$net getSigType] [expr {[$net getWire] ne "NULL"}]"
  foreach iterm [$net getITerms] {
    puts $handle "conn [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name"
  }
}
close $handle
puts "dump: [llength [$block getInsts]] cells, [llength [$block getNets]] nets to $::env(ECO_DUMP)"
