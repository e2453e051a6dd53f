source flow/lib/open.tcl
read_db $build_dir/$::env(ECO_SOURCE).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(ECO_SOURCE).spef
