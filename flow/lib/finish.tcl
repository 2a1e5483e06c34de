source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1

read_physical_views
load_design $build_dir/5_2_eco.odb

# metal fill for the density rules
density_fill -rules $platform_dir/fill.json
connect_supplies
check_supplies placed

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# hand-off constraints with the tree in place
read_constraints
set_propagated_clock [all_clocks]
write_sdc $build_dir/6_final.sdc

# one extraction, then the slow and fast timing on it
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# One extraction model serves every corner, so the corner names point at it.
foreach corner {slow typ fast} {
  file delete $build_dir/6_final_$corner.spef
  file link -symbolic $build_dir/6_final_$corner.spef 6_final.spef
}
read_spef $build_dir/6_final.spef

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/6_final_timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/6_final_timing_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_drv.txt
report_clock_skew > $build_dir/6_final_skew.txt
