source $::env(FLOW_DIR)/lib/common.tcl

# parasitics of the final database, as the finish stage extracts them
read_db $build_dir/6_final.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
