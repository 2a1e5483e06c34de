source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
load_design $build_dir/2_floorplan.odb
read_constraints
set_layers

global_placement -density $place_density -pad_left 1 -pad_right 1

# scan chains by location
scan_stitch $build_dir/3_1_gpl_chains.txt

# checks that stop the flow
check_constrained
check_macro_placement
check_supplies unplaced

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage 3_1_gpl
