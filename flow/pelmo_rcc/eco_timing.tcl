# pelmo_rcc: a second timing round on the routed top
#
# The ECO stage (eco.tcl) repairs setup on the route stage's extraction, then
# routes every wire again. In r39 its repair took the flow's slack to
# -1.255 ns with each changed net on an estimate, and its own route read
# -1.82 ns, as sign-off did. This stage reads the extraction of that route,
# sizes cells and swaps pins only (no new net, so every net keeps its
# extracted parasitics), repairs hold, and the router takes up the
# changed nets in an incremental route. repair_design does not run here: in
# r42b it put sg13g2_buf_1 cells on new nets, which have no extracted
# parasitics, and after their route two of them drove 0.37 and 0.32 pF
# (1.75 and 1.27 ns) on one path from rst_pixel_n, and the flow's worst slack
# went from -1.86 to -3.40 ns (TNS from -423.6 to -254.9 ns). Slew is
# repaired by sizing the drivers alone (size_slew_drivers), since r43 signed
# off with 193 pins over the limit at slow after this round.
# A second repair in the ECO stage's own
# session stopped on the global router's state after its route (r42:
# RSZ-0074, a tree from the global routes for u_refit.a_weight[0][20]), so the
# round is a stage of its own on the saved database.
#
# A second round follows on the extraction of the first round's route, as in
# the lane's round: in r44's probe on the lane it took sign-off's setup from
# -0.314 to -0.136 ns. The constraints are read after the first extraction,
# since at_mean_arrival chooses the port budgets' reference register when
# they are read, and before the extraction the lane's choice fell on a
# register clocked 0.29 ns later than sign-off's (lane eco_timing.tcl).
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
set route_settings $::env(FLOW_DIR)/$::env(BLOCK)/route.tcl
source $route_settings
source $::env(FLOW_DIR)/$::env(BLOCK)/port_guides.tcl

puts "eco timing: on the ECO stage's route"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_4_eco_timing_drv_before.txt

# A level of buffers under each clock buffer with more loads than the kit's
# fanout limit, as at the start of the ECO stage (the same procedure as in
# eco.tcl). In r44 clkbuf_0_clk_ahb/X drove 32 loads after the ECO stage,
# whose report before its repairs did not list it, so the ECO stage's own
# repairs may leave such a root; this round checks again before its repairs.
proc split_clock_fanout {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found x y
          lappend loads [list $x $y [$load getName]]
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      set loads [lsort -integer -index 0 $loads]
      set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
      set size [expr {int(ceil(double([llength $loads]) / $groups))}]
      set root [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach member $members {
          lassign $member x y name
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins [get_pins [db_name $name]]
        }
        set count [llength $members]
        set name ${root}_split$group
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [db_name [$net getName]]] -load_pins $pins \
          -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
          -buffer_name $name -net_name ${name}_net
        incr added
      }
      puts [format "clock fanout: %s drove %d loads, %d buffers under it" [$inst getName] [llength $loads] $groups]
    }
  }
  return $added
}

proc timing_round {round} {
  global build_dir route_adjustments hold_margin filler_cells drt_iterations edge_port_blocks route_gcell
  global cts_cluster_size cts_buffers
  # Only new and resized cells may move, into the sites that the filler held.
  remove_fillers
  set block [ord::get_db_block]
  set masters_before [instance_masters]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$round == 1} {
    puts "clock fanout: [split_clock_fanout $cts_cluster_size [lindex $cts_buffers end]] buffers added"
  }
  puts "eco timing: [size_slew_drivers $build_dir/5_4_eco_timing_slew_sizing_$round.txt 3] drivers sized for slew"
  # Buffer removal builds its trees from the global routes, and on this database
  # those do not reach every pin (r42c: RSZ-0074 at fanout11840/X, a route to 1
  # of 5 pins), since the port nets' guides are replaced and the detailed
  # router's guide updates are saved. So sizing and pin swaps alone.
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  puts "eco timing: [move_changed_cells $masters_before] new or resized cells"
  # the guard diodes follow the gates that the hold buffers moved to new nets
  guard_diodes_mend
  global_route -end_incremental -allow_congestion
  straighten_port_guides $edge_port_blocks $route_gcell
  filler_placement $filler_cells
  connect_supplies
  check_supplies placed
  detailed_route -output_drc $build_dir/5_4_eco_timing_drc.rpt \
    -droute_end_iter $drt_iterations \
    -save_guide_updates \
    -verbose 1

  # diodes on the changed route, as in the ECO stage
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
    straighten_port_guides $edge_port_blocks $route_gcell
    filler_placement $filler_cells
    connect_supplies
    check_supplies placed
    detailed_route -output_drc $build_dir/5_4_eco_timing_drc.rpt \
      -droute_end_iter $drt_iterations \
      -save_guide_updates \
      -verbose 1
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "eco timing: $antenna_nets antenna nets after diode round $antenna_round"
  }
}

timing_round 1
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_4_eco_timing_drv.txt

if {[guard_diodes_check $build_dir/5_4_eco_timing_guard_diodes.txt] > 0} {
  flow_fail "guard diodes: places unguarded or diodes astray, see 5_4_eco_timing_guard_diodes.txt"
}

write_stage 5_4_eco_timing
