source flow/common/procs.tcl
open_stage 3_3_stitch

# MACRO CLOCKS
# The tree builder put the RAMs on a macro tree of their own and clocked them
# 1.8 ns after the registers, against a 7.0 ns read at the slow corner, and
# their inputs need 0.8 ns of hold there. Their clock pins, BIST clocks too,
# are taken off before the tree and joined to its root after it,
# so that the RAMs are clocked early and their read path gains the tree's
# insertion delay. Their inputs have several nanoseconds to spare. In the top
# the lanes' clock pins join the root likewise, and each lane's own tree then
# stands in for the depth of the top's tree.
set block [ord::get_db_block]
set macro_clock_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^([AB]_(BIST_)?CLK|clk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -dont_use_dummy_load
# The macros hang on a branch of their own, one buffer after the root, so
# that their wire does not slow the registers' tree.
set macro_nets [dict create]
foreach pair $macro_clock_pins {
  lassign $pair iterm net
  if {![dict exists $macro_nets [$net getName]]} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "macro_clock_[dict size $macro_nets]"]
    set branch [odb::dbNet_create $block "macro_clock_[dict size $macro_nets]"]
    $branch setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $branch
    set driver_x 0
    set driver_y 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] driver_x driver_y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver_x [$box xMin]
      set driver_y [$box yMin]
    }
    $driver setLocation $driver_x $driver_y
    $driver setPlacementStatus PLACED
    dict set macro_nets [$net getName] $branch
  }
  $iterm connect [dict get $macro_nets [$net getName]]
}
connect_supplies
detailed_placement
repair_clock_nets

# LONG LEAVES
# Some leaf nets of the tree reached sinks up to 900 um apart, whose clock
# pins then saw 0.3 ns of slew at the typical corner. The sinks of a leaf
# (a net that drives no clock buffer or gate) that spans over 200 um are grouped in 100 um squares, and every square but
# the driver's gets a buffer of its own, fed from the leaf driver's input.
set dbu [$block getDbUnitsPerMicron]
set square [expr {100 * $dbu}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    continue
  }
  set leaf_net 1
  foreach iterm $sinks {
    if {[regexp {^sg13g2_(buf|inv|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf_net 0
    }
  }
  if {!$leaf_net} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set parent_loads [llength [$parent getITerms]]
  lassign [$driver getLocation] driver_x driver_y
  set home [list [expr {$driver_x / $square}] [expr {$driver_y / $square}]]
  set groups [dict create]
  set xs [list]
  set ys [list]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 2 * $square || [dict size $groups] < 2} {
    continue
  }
  dict for {key members} $groups {
    if {$key eq $home || $parent_loads >= 8} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "leaf_split_$split"]
    set leaf [odb::dbNet_create $block "leaf_split_$split"]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr parent_loads
    incr split
  }
}
connect_supplies
detailed_placement
puts "long clock leaves: $split buffers added"
detailed_placement
puts "macro clock pins on the tree's root: [llength $macro_clock_pins]"

# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 3
report_stage_timing "clock tree before repair"

# TIMING REPAIR
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
puts "flash port buffers fenced: [fence_flash_buffers]"
detailed_placement
check_placement -verbose

# CHECKS
connect_supplies
check_supplies
report_clock_skew -digits 3
report_stage_timing "clock tree"
report_cell_usage

save_stage 4_cts
