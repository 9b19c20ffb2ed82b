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
foreach pair $macro_clock_pins {
  lassign $pair iterm net
  $iterm connect $net
}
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
