source flow/common/procs.tcl
open_stage 5_2_route 1

# PARASITICS
# The routed wires at sign-off's corners drive the repair.
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/5_2_route_max.spef
read_spef -corner fast $build_dir/5_2_route_min.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
# Sign-off missed setup by 0.58 ns on the routed lane, on fanout trees and
# weak gates that drive long wires, which the estimates before routing had
# put lower. Cells that exist keep their places. New and resized cells move,
# and the nets whose pins moved or changed lose their wires and are routed
# again.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
}
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
puts "flash port buffers fenced: [fence_flash_buffers]"
dict for {name state} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getMaster] [$inst getLocation]]} {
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
global_route -end_incremental
puts "ECO: $touched nets rerouted"

# ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $build_dir/logs/eco_drc.rpt
check_antennas -report_file $build_dir/logs/eco_antennas.rpt
report_stage_timing "ECO" global_routing

save_stage 5_3_eco
