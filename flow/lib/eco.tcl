source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1

read_physical_views
load_design $build_dir/5_route.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]

# The level's own changes, each with its reason, stand in its eco.tcl. An
# empty one passes the routed database through unchanged.
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl

write_stage 5_2_eco
