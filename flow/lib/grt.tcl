source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
set ::clock_tree_built 1

read_physical_views
load_design $build_dir/4_cts.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]

# Metal2 carries the pin access of every cell, so it gets the largest
# reserve, which also keeps detailed routing short.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level's own routing settings, if it has any
set grt_iterations 30
set grt_repair 1
set route_settings $::env(FLOW_DIR)/$::env(BLOCK)/route.tcl
if {[file exists $route_settings]} {
  source $route_settings
}

# A few dozen gcells can stay over capacity after the repair rounds, which
# the detailed router takes up, so the stage reports them rather than stops.
global_route -congestion_iterations $grt_iterations -allow_congestion \
  -congestion_report_file $build_dir/5_1_grt_congestion.rpt \
  -verbose

# Repair on the global-route parasitics. Without it the routed lane kept
# placement-estimate sizing: slews to 5 ns on long enable and reset nets and
# -4.98 ns setup on extraction (r13). The margins hold room for the change
# from global-route to extracted parasitics. With 20% margins and 0.2 ns the
# lane still had 863 pins over the slew limit and -3.16 ns setup at sign-off
# (r16), with its worst nets some 60% heavier than the estimate.
if {$grt_repair} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 50 -cap_margin 50 -match_cell_footprint
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion \
    -congestion_report_file $build_dir/5_1_grt_congestion_drv.rpt

  estimate_parasitics -global_routing
  # A level may bound the repair's moves (grt_setup_iterations).
  set setup_limit {}
  if {[info exists grt_setup_iterations]} {
    set setup_limit [list -max_iterations $grt_setup_iterations]
  }
  repair_timing -setup -setup_margin 0.5 -repair_tns 100 -max_passes 10 {*}$setup_limit
  # No rebuffer chains come out here. Removed with the router's routes
  # standing, they left a net's route in pieces and the hold repair stopped
  # on it (GRT-0267, r31); removed inside an incremental route, each removal
  # rerouted the dirty nets by maze routing, and the top's stage made no
  # progress for 30 minutes after it (r32). The place and tree stages remove
  # them (rebuffer_chain_min).
  # Hold repair may not break setup. At the top, hold buffers for the capture
  # skew between the fabric and pixel trees under clk_shift took the held AHB
  # words to u_refit.table_location 15.8 ns past their 10 ns bound (r11).
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion \
    -congestion_report_file $build_dir/5_1_grt_congestion_timing.rpt
  report_worst_slack -max
  report_worst_slack -min
}

# guard diodes at the blocks' edges (guard_diodes.tcl), each on the free
# site nearest its place and held there, then routed in
source $::env(FLOW_DIR)/lib/guard_diodes.tcl
set guard_clearance 3.0
if {[info exists macro_pin_halo]} {
  # The rows stop this far from an SRAM's pin edge, so the place is a row
  # height further out, about the first row's centre. At a micron past the
  # halo (r47), the first row's centre stood 4.2 um off and only two rows
  # lay within reach of the place.
  set guard_clearance [expr {$macro_pin_halo + 3.78}]
}
# A diode stands within this many um (Manhattan, centre to place) of the
# place it guards; the check below fails the stage otherwise.
set guard_max_distance 10.0
if {![info exists guard_input_ports]} {
  set guard_input_ports 0
}
# The lane's band under its SRAM pins was to keep half its room for the
# cells that the SRAM inputs need after the tree (a placement blockage with a
# density limit), but the legalizer keeps every cell out of such a blockage:
# r48's placed lane had no cell in it. From here on the band is open, so that
# each SRAM input's diode stands in it beside its pin, and later hold and
# delay cells may use it.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && $density > 0 && $density < 100} {
    set box [$blockage getBBox]
    puts "grt: blockage at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) with a density limit of $density% taken out"
    odb::dbBlockage_destroy $blockage
  }
}
global_route -start_incremental
place_guard_diodes sg13g2_antennanp $guard_clearance 2.0 $guard_input_ports $guard_max_distance
global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion \
  -congestion_report_file $build_dir/5_1_grt_congestion_diodes.rpt

# antennas, with the diodes then legalized and routed in. Each round reroutes
# its nets, and without -allow_congestion it cycled on the last gcells.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_antennas -report_file $build_dir/5_1_grt_antenna.txt
detailed_placement -max_displacement $max_displacement
check_legal
# The repair's own legalization moves cells aside for its diodes, guarded
# gates among them (r48's lane: four left over 10 um from their diodes), so
# the guard diodes follow once more.
global_route -start_incremental
guard_diodes_mend
global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion \
  -congestion_report_file $build_dir/5_1_grt_congestion_guard.rpt
check_legal
if {[guard_diodes_check $build_dir/5_1_grt_guard_diodes.txt] > 0} {
  flow_fail "guard diodes: places unguarded or diodes astray, see 5_1_grt_guard_diodes.txt"
}

# Filler before detailed routing. Decap cells break Metal1 spacing here.
filler_placement $filler_cells
connect_supplies
check_supplies placed

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/5_1_grt_timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/5_1_grt_timing_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_1_grt_drv.txt

write_stage 5_1_grt
