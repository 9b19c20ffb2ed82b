source flow/common/procs.tcl

# A mode's constraints as the timer resolves them on the routed level, at the
# slow corner: the port budgets then hold numbers in place of the sign-off
# helper that computes them from the tree.
read_db $build_dir/final.odb
define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
foreach {block dir} $blocks {
  read_liberty -corner slow $dir/${block}_slow.lib
}
set ::clock_tree_built 1
read_checked_sdc $::env(MODE_SDC_FILE)
read_spef -corner slow $build_dir/final_slow.spef
write_sdc -no_timestamp $::env(SDC_OUT)
