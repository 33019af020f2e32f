source flow/config.tcl
read_db $build_dir/route/$design_name.odb
set out [stage_dir eco]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef
