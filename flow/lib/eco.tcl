source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1

read_physical_views
load_design $build_dir/5_route.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]

# antennas left by the router
# The diodes need free sites, which the filler holds since global route, so the
# filler comes out while they are placed. The router then takes up the changed
# nets and any violation left from its own rounds.
# After the diodes each router round reroutes only the changed regions, in
# seconds, so the router may take more of them here than in the route stage.
# The level's route.tcl may lower that (eco_iterations), or leave the antennas
# to sign-off's report (eco_antennas 0).
set eco_iterations 30
set eco_antennas 1
# Rounds of diodes and routing: the router moves a net to reach its new
# diode, and a net with two gates far apart keeps a violation at the gate
# that the first diode does not guard (r35's lane: two nets into two output
# port buffers each, ratio 332 and 504 after one round), so the check runs
# again after each route and another round follows while nets remain.
set eco_antenna_rounds 3
set route_settings $::env(FLOW_DIR)/$::env(BLOCK)/route.tcl
if {[file exists $route_settings]} {
  source $route_settings
}
set antenna_nets [check_antennas -report_file $build_dir/5_2_eco_antenna_before.txt]
puts "eco: $antenna_nets antenna nets after detailed route"
if {$antenna_nets > 0 && !$eco_antennas} {
  puts "eco: antenna repair skipped by $route_settings"
}
# The gates that guard diodes stand beside are held while the repair's
# diodes are legalized: on r48's global route that legalization moved four
# of them over 10 um from their diodes (guard_diodes.tcl).
source $::env(FLOW_DIR)/lib/guard_diodes.tcl
proc guard_lock_gates {} {
  set locked {}
  foreach place [guard_places [guard_settings_load]] {
    set inst [lindex $place 5]
    if {$inst ne "" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set antenna_round 0
while {$antenna_nets > 0 && $eco_antennas && $antenna_round < $eco_antenna_rounds} {
  incr antenna_round
  remove_fillers
  set guarded_gates [guard_lock_gates]
  # On a detailed route the repair takes one iteration (GRT-0121); the
  # rounds of this loop stand in for more.
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement -max_displacement $max_displacement
  check_legal
  foreach inst $guarded_gates {
    $inst setPlacementStatus PLACED
  }
  filler_placement $filler_cells
  connect_supplies
  check_supplies placed
  detailed_route -output_drc $build_dir/5_2_eco_drc.rpt \
    -droute_end_iter $eco_iterations \
    -save_guide_updates \
    -verbose 1
  set antenna_nets [check_antennas -report_file $build_dir/5_2_eco_antenna.txt]
  puts "eco: $antenna_nets antenna nets after diode round $antenna_round"
}
if {$antenna_nets > 0 && $eco_antennas} {
  puts "eco: $antenna_nets antenna nets left after $antenna_round rounds, for sign-off's report"
}

# The level's own changes, each with its reason, stand in its eco.tcl. An
# empty one passes the routed database through unchanged.
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl

if {[guard_diodes_check $build_dir/5_2_eco_guard_diodes.txt] > 0} {
  flow_fail "guard diodes: places unguarded or diodes astray, see 5_2_eco_guard_diodes.txt"
}

write_stage 5_2_eco
