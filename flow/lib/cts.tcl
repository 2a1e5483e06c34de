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

# The tree builder rewires the inputs of the kept clock muxes (ODB-0370), so
# their dont_touch is lifted while it runs and set again after.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

# clock tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf [lindex $cts_buffers end] \
  -repair_clock_nets {*}$cts_extra_arguments
foreach inst $kept {
  $inst setDoNotTouch 1
}
connect_supplies

# legal rows for the new buffers
detailed_placement -max_displacement $max_displacement
check_legal

report_cts -out_file $build_dir/4_1_cts_report.txt
# No timing here: the top's input delays name lane clock pins as reference,
# and the timer crashes on them once the tree has rewired those nets
# (ORD-2018). The repair stage times the tree in a new session.
write_stage 4_1_cts
