source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl

# Port delays count from the mean clock arrival, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1

read_physical_views
load_design $build_dir/4_1_cts.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_clock_skew > $build_dir/4_cts_skew.txt

# setup, then hold with a small margin for the routed parasitics
if {[info exists repair_skip_nets]} {
  foreach name $repair_skip_nets {
    set_dont_touch [get_nets $name]
  }
}
repair_design -match_cell_footprint
if {[info exists repair_skip_nets]} {
  foreach name $repair_skip_nets {
    unset_dont_touch [get_nets $name]
  }
}
repair_timing -setup -repair_tns 100 -max_passes 10
# Hold repair may not break setup. At the top, hold buffers for the capture
# skew between the fabric and pixel trees under clk_shift took the held AHB
# words to u_refit.table_location 15.8 ns past their 10 ns bound (r11).
repair_timing -hold -hold_margin $hold_margin

detailed_placement -max_displacement $max_displacement
check_legal
connect_supplies
check_supplies placed

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/4_cts_timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/4_cts_timing_fast.txt
report_clock_skew >> $build_dir/4_cts_skew.txt

write_stage 4_cts
write_sdc $build_dir/4_cts.sdc
