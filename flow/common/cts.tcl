source flow/common/procs.tcl
open_stage 3_3_stitch

# MACRO CLOCKS
# The tree builder put the RAMs on a macro tree of their own and clocked them
# 1.8 ns after the registers, against a 7.0 ns read at the slow corner. Their
# clock pins are taken off before the tree and joined to its root after it,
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
    if {[regexp {^([AB]_CLK|clk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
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
detailed_placement
puts "macro clock pins on the tree's root: [llength $macro_clock_pins]"

# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 3
report_stage_timing "clock tree before repair"

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
detailed_placement
check_placement -verbose

# CHECKS
connect_supplies
check_supplies
report_clock_skew -digits 3
report_stage_timing "clock tree"
report_cell_usage

save_stage 4_cts
