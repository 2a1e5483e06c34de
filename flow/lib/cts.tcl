source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl

read_physical_views
load_design $build_dir/3_place.odb
read_constraints
set_layers
estimate_parasitics -placement

# The tree builder refuses a second clock on the same net (CTS-0114), so it
# sees the functional clocks alone. The test clock shares their nets and is
# timed again from the next stage on.
foreach name $cts_skip_clocks {
  delete_clock [get_clocks $name]
}

# clock tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf [lindex $cts_buffers end] \
  -repair_clock_nets
connect_supplies

# legal rows for the new buffers
detailed_placement -max_displacement $max_displacement
check_legal

report_cts -out_file $build_dir/4_1_cts_report.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/4_1_cts_skew.txt
report_clock_latency > $build_dir/4_1_cts_latency.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build_dir/4_1_cts_hold.txt
write_stage 4_1_cts
