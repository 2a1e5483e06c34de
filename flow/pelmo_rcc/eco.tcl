# pelmo_rcc changes on the frozen database

# The tree stage balances the fabric tree's clk_shift input against the pixel
# tree on the placement estimate. On r34's extraction its delay cells ran
# 0.85 ns faster, because their delay follows the estimated slew of the heavy
# port net, and the fabric registers were clocked 1.4 ns early in capture.
# We strike the balance again here on the routed database's own extraction,
# with a buffer of its own between the port net and the delay cells, and
# repair slew and hold on the same parasitics in the same routing round.
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl

# Sign-off times the slow corner on the extraction's capacitance times 1.12
# and the fast corner on 0.88 times (r34 lane ECO study), and r36's routed top
# read -2.27 ns in the flow on the nominal set against -3.07 ns at sign-off.
# So the balance and the repairs read a scaled set a corner, each extracted
# in a session of its own (extract_for_eco in eco_procs.tcl, with
# instance_masters and insert_antenna_diodes).
source $::env(FLOW_DIR)/lib/eco_procs.tcl

# clock pins of the registers that one functional clock alone reaches
proc domain_clock_pins {clock_name} {
  global test_mode_port
  set_case_analysis 0 [get_ports $test_mode_port]
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {$names eq [list $clock_name]} {
      lappend pins $pin
    }
  }
  unset_case_analysis [get_ports $test_mode_port]
  if {[llength $pins] == 0} {
    flow_fail "test clock balance: no registers on $clock_name alone"
  }
  return $pins
}

# mean clk_shift arrival of the late domain after the early one, in capture
proc capture_gap {early_pins late_pins} {
  global test_mode_port scan_enable_port
  set_case_analysis 1 [get_ports $test_mode_port]
  set_case_analysis 0 [get_ports $scan_enable_port]
  set means {}
  foreach pins [list $early_pins $late_pins] {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    lappend means [expr {$total / [llength $pins]}]
  }
  unset_case_analysis [get_ports $test_mode_port]
  unset_case_analysis [get_ports $scan_enable_port]
  return [expr {[lindex $means 1] - [lindex $means 0]}]
}


# A level of buffers under each clock buffer with more loads than the kit's
# fanout limit. In r44 the tree builder's H-tree for clk_ahb hung its 32 leaf
# buffers straight on the root buffer (the levels' segments were one or two
# wire units long, and no buffer went at them), and sign-off found
# clkbuf_0_clk_ahb/X at a fanout of 32 against 8. The loads are taken in
# order of x, in groups of at most the limit, and each group gets a buffer
# at its centre. The level adds a buffer's delay to that branch, which the
# balance and the repairs below see.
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

set early_pins [domain_clock_pins $test_clock_early]
set late_pins [domain_clock_pins $test_clock_late]
extract_for_eco 5_2_eco_before
set gap [capture_gap $early_pins $late_pins]
puts [format "test clock balance on the extraction: %s %.3f ns before %s" $test_clock_early $gap $test_clock_late]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_2_eco_drv_before.txt

# delay cells between the port and the fabric clock mux, port side first
set chain {}
set pin [get_pins $test_clock_delay_pin]
while {1} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 0} {
    break
  }
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell ref_name] ne $test_clock_delay_cell} {
    break
  }
  set chain [linsert $chain 0 [get_full_name $cell]]
  set pin [get_pins [get_full_name $cell]/A]
}
puts "test clock balance: [llength $chain] delay cells from the tree stage"

# Only new and resized cells may move, into the sites that the filler held.
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters_before [instance_masters]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $route_settings
global_route -start_incremental
puts "clock fanout: [split_clock_fanout $cts_cluster_size [lindex $cts_buffers end]] buffers added"

# the port's buffer, beside the first delay cell
set test_clock_port_buffer sg13g2_buf_4
if {abs($gap) >= $test_clock_delay_step / 2 && [llength $chain] > 0} {
  set head [sta::sta_to_db_inst [get_cells [lindex $chain 0]]]
  lassign [$head getLocation] head_x head_y
  $head setDoNotTouch 0
  set port_buffer [insert_buffer -buffer_cell $test_clock_port_buffer -load_pins [get_pins [lindex $chain 0]/A] \
    -location [list [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}]] \
    -buffer_name test_clock_port_buffer]
  $head setDoNotTouch 1
  set_dont_touch $port_buffer
}

# The new nets have no extracted parasitics, and the estimate on them misled
# the count. In a trial on r34's route the timer gave 1.661 ns with the port's
# buffer in place, the count of three cells followed, and the routed fabric
# tree came out 0.63 ns late. So the count is the gap measured before any
# change over the extracted delay of the chain's routed cells (the first one
# left out, whose input was the port net): 1.407 over 0.605 ns, two cells.
proc pin_arrival {name} {
  global test_mode_port scan_enable_port
  set_case_analysis 1 [get_ports $test_mode_port]
  set_case_analysis 0 [get_ports $scan_enable_port]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  unset_case_analysis [get_ports $test_mode_port]
  unset_case_analysis [get_ports $scan_enable_port]
  return $arrival
}
set cell_delays {}
foreach name [lrange $chain 1 end] {
  lappend cell_delays [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
}
set cell_delay $test_clock_delay_step
if {[llength $cell_delays] > 0} {
  set cell_delay [expr {[tcl::mathop::+ {*}$cell_delays] / [llength $cell_delays]}]
}
set mux_pin [get_pins $test_clock_delay_pin]
set mux [sta::sta_to_db_inst [get_cells -of_objects $mux_pin]]
lassign [$mux getLocation] mux_x mux_y
$mux setDoNotTouch 0
set changes [expr {int(floor($gap / $cell_delay + 0.5))}]
puts [format "test clock balance: %.3f ns a delay cell on the extraction, %+d cells" $cell_delay $changes]
for {set count 0} {$count < $changes && $count < $test_clock_delay_limit} {incr count} {
  set buffer [insert_buffer -buffer_cell $test_clock_delay_cell -load_pins $mux_pin \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name test_clock_delay]
  set_dont_touch $buffer
}
for {set count 0} {$count > $changes && [llength $chain] > 1} {incr count -1} {
  set name [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  unset_dont_touch [get_cells $name]
  remove_buffers $name
}
set predicted [capture_gap $early_pins $late_pins]
$mux setDoNotTouch 1
puts [format "test clock balance: %+d delay cells at %s, predicted gap %.3f ns" \
  $changes $test_clock_delay_pin $predicted]

# diodes at the route's antenna pins
# repair_antennas routes the diodes' nets again without -allow_congestion and
# stops on the top's overflow (GRT-0232, in trials on r37's route both with
# and without this stage's incremental route open). So a diode goes beside
# each gate that the check before this stage found over its ratio, ahead of
# the repairs so that they see its load, and the legalization and the route
# below take it up with the other new cells.
insert_antenna_diodes $build_dir/5_2_eco_antenna_before.txt sg13g2_antennanp eco_antenna

# slew, setup and hold on the extraction
# No repair ran on the top's route before this stage, and r34 signed off
# with 61 pins over the slew limit and 13 hold misses at fast in func. The
# top's last setup repair was the tree stage's, on the placement estimate: on
# r36's routed extraction a setup repair took the flow's worst slack from
# -2.02 to -0.95 ns and its TNS from -187 to -12 ns by sizing alone
# (r36 ECO setup probe). Hold is repaired last, and may not break setup.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin

# The repairs' buffers move gates that the lanes drive onto new nets, so the
# guard diodes follow them (guard_diodes.tcl); the diodes are held, and the
# legalization below moves the new cells around them.
source $::env(FLOW_DIR)/lib/guard_diodes.tcl
guard_diodes_mend

# Only the new and resized cells move.
set moved_instances [dict create]
dict for {name master} [instance_masters] {
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} {
    dict set moved_instances $name 1
  }
}
puts "eco: [dict size $moved_instances] new or resized cells"
set kept_instances {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_instances [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend kept_instances $inst
  }
}
detailed_placement -max_displacement $max_displacement
check_legal
foreach inst $kept_instances {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
source $::env(FLOW_DIR)/$::env(BLOCK)/port_guides.tcl
straighten_port_guides $edge_port_blocks $route_gcell
filler_placement $filler_cells
connect_supplies
check_supplies placed

# The lanes' pin bands are closed before the route below (lane_edge.tcl).
source $::env(FLOW_DIR)/$::env(BLOCK)/lane_edge.tcl
lane_edge_obstructions

# Every signal wire is routed again on the guides. The router stopped on its
# own wires of the first route at the lanes' and the die's edges (DRT-1010, a
# non-orthogonal wire, on a new set of nets in each attempt of r34's trial).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build_dir/5_2_eco_drc.rpt \
  -droute_end_iter $drt_iterations \
  -save_guide_updates \
  -verbose 1

# diodes on the stage's own route
# Routing every wire again gives a new set of antenna nets: in r39 the
# diodes above cleared 88 of the 92 nets, and the new route had 86 others.
# So the check runs again on the new route, and each round puts diodes at
# its gates in an incremental route of its own. The router then takes up
# only the changed nets.
set antenna_nets [check_antennas -report_file $build_dir/5_2_eco_antenna_rerouted.txt]
puts "eco: $antenna_nets antenna nets after the stage's route"
set antenna_report $build_dir/5_2_eco_antenna_rerouted.txt
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < 2} {
  incr antenna_round
  remove_fillers
  set masters_before [instance_masters]
  global_route -start_incremental
  insert_antenna_diodes $antenna_report sg13g2_antennanp eco_antenna_round$antenna_round
  set kept_instances {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend kept_instances $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  check_legal
  foreach inst $kept_instances {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  straighten_port_guides $edge_port_blocks $route_gcell
  filler_placement $filler_cells
  connect_supplies
  check_supplies placed
  detailed_route -output_drc $build_dir/5_2_eco_drc.rpt \
    -droute_end_iter $drt_iterations \
    -save_guide_updates \
    -verbose 1
  set antenna_report $build_dir/5_2_eco_antenna.txt
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "eco: $antenna_nets antenna nets after diode round $antenna_round"
}

extract_for_eco 5_2_eco_after
puts [format "test clock balance after the change: %s %.3f ns before %s" \
  $test_clock_early [capture_gap $early_pins $late_pins] $test_clock_late]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_2_eco_drv.txt
