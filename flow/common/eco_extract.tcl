source flow/common/procs.tcl
set stage $::env(ECO_IN)
open_stage $stage 1

# PARASITICS OF THE ROUTED DATABASE
# Extracted in a session of their own, which saves nothing, because
# extraction leaves wires that the router cannot read back.
set_extraction_cuts
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
write_corner_spef $build_dir/$stage.spef $build_dir/${stage}_slow.spef 1.12
write_corner_spef $build_dir/$stage.spef $build_dir/${stage}_fast.spef 0.88
