# pelmo_rcc ECO parasitics on a copy, nominal, slow and fast
source $::env(FLOW_DIR)/lib/common.tcl

read_db $::env(EXTRACT_ODB)
set name $::env(EXTRACT_NAME)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$name.spef

# adjust_rc scales what is stored, so each corner gets an extraction of its own
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $build_dir/${name}_$corner.spef
}
