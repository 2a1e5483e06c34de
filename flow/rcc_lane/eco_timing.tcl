# rcc_lane: a timing round on the routed lane
#
# The lane's last repair ran on its global route (grt.tcl), whose estimate
# read +0.25 ns after it in r43 while sign-off read -2.672 ns on the
# extraction. Half of the worst path's 11.87 ns were in ten fanout and
# rebuffer cells that the repair left weak for their routed loads: an
# sg13g2_buf_1 drove 292.8 fF at a 1.51 ns slew (r43 record). This round
# reads the extraction of the routed lane, scaled as sign-off scales it,
# sizes the drivers of nets over the slew limit, repairs setup by sizing and
# pin swaps only, so that every net keeps its extracted parasitics, and
# repairs hold; the router then takes up the changed nets. It is the top's
# round (pelmo_rcc/eco_timing.tcl) without the top's port guides. A second
# round follows on the extraction of the first round's route, since the
# first round's hold buffers and changed nets are judged on estimates until
# they are routed.
#
# The port budgets count from the register whose clock arrives at the mean
# (at_mean_arrival in the constraints), chosen when the constraints are read.
# Read before the extraction, as in r44, the choice fell on a register whose
# clock reached it 0.29 ns later on the extraction than the one sign-off
# chose, so the flow read +0.13 ns at seam_lo_out_data[39] where sign-off
# read -0.157 ns. Read after the extraction, the flow read -0.157 ns on the
# same database (r45 probe), so the constraints come after it here.
source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1

read_physical_views
load_design $build_dir/5_2_eco.odb
source $::env(FLOW_DIR)/lib/eco_procs.tcl
source $::env(FLOW_DIR)/lib/guard_diodes.tcl
extract_for_eco 5_4_eco_timing_before
read_constraints
set_layers
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl

# After the changes each router round reroutes only the changed regions, as
# in the ECO stage (eco.tcl).
set eco_iterations 30

puts "eco timing: on the ECO stage's route"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_4_eco_timing_drv_before.txt

proc timing_round {round} {
  global build_dir route_adjustments hold_margin filler_cells eco_iterations
  # Only new and resized cells may move, into the sites that the filler held.
  remove_fillers
  set masters_before [instance_masters]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  puts "eco timing: [size_slew_drivers $build_dir/5_4_eco_timing_slew_sizing_$round.txt 3] drivers sized for slew"
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  puts "eco timing: [move_changed_cells $masters_before] new or resized cells"
  # the guard diodes follow the gates that the hold buffers moved to new nets
  guard_diodes_mend
  global_route -end_incremental -allow_congestion
  filler_placement $filler_cells
  connect_supplies
  check_supplies placed
  detailed_route -output_drc $build_dir/5_4_eco_timing_drc.rpt \
    -droute_end_iter $eco_iterations \
    -save_guide_updates \
    -verbose 1

  # diodes on the changed route, as in the top's round
  set antenna_report $build_dir/5_4_eco_timing_antenna.txt
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "eco timing: $antenna_nets antenna nets after the route"
  set antenna_round 0
  while {$antenna_nets > 0 && $antenna_round < 2} {
    incr antenna_round
    remove_fillers
    set masters_before [instance_masters]
    global_route -start_incremental
    insert_antenna_diodes $antenna_report sg13g2_antennanp eco_timing${round}_antenna_round$antenna_round
    move_changed_cells $masters_before
    global_route -end_incremental -allow_congestion
    filler_placement $filler_cells
    connect_supplies
    check_supplies placed
    detailed_route -output_drc $build_dir/5_4_eco_timing_drc.rpt \
      -droute_end_iter $eco_iterations \
      -save_guide_updates \
      -verbose 1
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "eco timing: $antenna_nets antenna nets after diode round $antenna_round"
  }


}

timing_round 1
# A second round on the extraction of the first round's route: its hold
# buffers and changed nets are judged on estimates until they are routed.
extract_for_eco 5_4_eco_timing_round2
puts "eco timing: after round 1"
report_worst_slack -max
report_tns -max
report_worst_slack -min
timing_round 2

extract_for_eco 5_4_eco_timing_after
puts "eco timing: after the round"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_4_eco_timing_drv.txt

if {[guard_diodes_check $build_dir/5_4_eco_timing_guard_diodes.txt] > 0} {
  flow_fail "guard diodes: places unguarded or diodes astray, see 5_4_eco_timing_guard_diodes.txt"
}

write_stage 5_4_eco_timing
