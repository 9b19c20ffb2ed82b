source flow/common/procs.tcl
open_stage 5_2_route 1

# NET NAMES
# The clock tree stage named its own branch and leaf nets after their
# buffers. Yosys cannot read a netlist in which a net shares its name with an
# instance, and sign-off took such nets for unannotated, so they are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
connect_supplies
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef

# TIMING AT BOTH CORNERS
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
