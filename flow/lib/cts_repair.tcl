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

# test clock balance
# Mean clk_shift arrival at the registers of one functional clock, with the test
# muxes on clk_shift as in capture.
proc test_clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Mean arrival at the given pins, with test_mode at the given value and
# scan_en low (func, or capture).
proc mode_arrival {pins test_mode} {
  global test_mode_port scan_enable_port
  set_case_analysis $test_mode [get_ports $test_mode_port]
  set_case_analysis 0 [get_ports $scan_enable_port]
  set arrival [test_clock_arrival $pins]
  unset_case_analysis [get_ports $test_mode_port]
  unset_case_analysis [get_ports $scan_enable_port]
  return $arrival
}

# Registers clocked by one functional clock alone, as a dict from clock name
# to clock pins, found with the design in func.
proc registers_by_clock {clock_names} {
  global test_mode_port
  set_case_analysis 0 [get_ports $test_mode_port]
  set domain [dict create]
  foreach name $clock_names {
    dict set domain $name {}
  }
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {[llength $names] == 1 && [dict exists $domain [lindex $names 0]]} {
      dict lappend domain [lindex $names 0] $pin
    }
  }
  unset_case_analysis [get_ports $test_mode_port]
  return $domain
}

# A delay cell in front of each of load_pins in each step, beside the load's
# cell, until the gap that gap_command returns is under half a step.
proc balance_test_clock {label load_pins gap_command step limit} {
  global test_clock_delay_cell
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  while {1} {
    set gap [eval $gap_command]
    puts [format "test clock balance, %s: %.3f ns, %d delay cells a pin" $label $gap $added]
    if {$gap < $step / 2 || $added >= $limit} {
      break
    }
    foreach load_pin $load_pins {
      set mux [sta::sta_to_db_inst [get_cells -of_objects $load_pin]]
      lassign [$mux getLocation] mux_x mux_y
      # the kept mux is released for the edit, as in the tree stage
      $mux setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $test_clock_delay_cell -load_pins $load_pin \
        -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
        -buffer_name test_clock_delay]
      $mux setDoNotTouch 1
      set_dont_touch $buffer
    }
    incr added
    estimate_parasitics -placement
  }
  return $added
}

# In capture the hardened blocks' clk_shift passes the buffers that the tree
# stage puts on the stagger's group outputs (clock_feed_drivers), about 2 ns
# at slow over 4 mm, which the top's own clk_shift path does not. Delay cells
# on the top's clk_shift input (test_clock_top_pins, the test inputs of the
# top's clock muxes) bring the lanes' clock pins back to their func offset
# from the top's registers; the top's two trees are balanced after that.
proc top_test_clock_gap {} {
  global block_clock_pins top_reference_pins block_func_offset
  set block_capture [mode_arrival $block_clock_pins 1]
  set top_capture [mode_arrival $top_reference_pins 1]
  return [expr {$block_capture - $top_capture - $block_func_offset}]
}

if {[info exists test_clock_top_pins]} {
  set domain [registers_by_clock [list $test_clock_late]]
  set ::top_reference_pins [dict get $domain $test_clock_late]
  set ::block_clock_pins [get_pins $test_clock_block_pins]
  if {[llength $::top_reference_pins] == 0 || [llength $::block_clock_pins] == 0} {
    flow_fail "test clock balance: no registers on $test_clock_late or no pins match $test_clock_block_pins"
  }
  set block_func [mode_arrival $::block_clock_pins 0]
  set top_func [mode_arrival $::top_reference_pins 0]
  set ::block_func_offset [expr {$block_func - $top_func}]
  puts [format "test clock balance: block clock pins %.3f ns after the %s registers in func" \
    $::block_func_offset $test_clock_late]
  balance_test_clock "block clock pins after the top, against func" \
    [get_pins $test_clock_top_pins] top_test_clock_gap $test_clock_delay_step $test_clock_top_delay_limit
}

if {[info exists test_clock_delay_pin]} {
  set_case_analysis 0 [get_ports $test_mode_port]
  set domain [dict create $test_clock_early {} $test_clock_late {}]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {[llength $names] == 1 && [dict exists $domain [lindex $names 0]]} {
      dict lappend domain [lindex $names 0] $pin
    }
  }
  unset_case_analysis [get_ports $test_mode_port]
  set_case_analysis 1 [get_ports $test_mode_port]
  set_case_analysis 0 [get_ports $scan_enable_port]

  set early_pins [dict get $domain $test_clock_early]
  set late_pins [dict get $domain $test_clock_late]
  if {[llength $early_pins] == 0 || [llength $late_pins] == 0} {
    flow_fail "test clock balance: no registers found on $test_clock_early or $test_clock_late"
  }
  set load_pin [get_pins $test_clock_delay_pin]
  set mux [sta::sta_to_db_inst [get_cells -of_objects $load_pin]]
  lassign [$mux getLocation] mux_x mux_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  while {1} {
    set gap [expr {[test_clock_arrival $late_pins] - [test_clock_arrival $early_pins]}]
    puts [format "test clock balance: %s %.3f ns before %s, %d delay cells" $test_clock_early $gap $test_clock_late $added]
    if {$gap < $test_clock_delay_step / 2 || $added >= $test_clock_delay_limit} {
      break
    }
    # the kept mux is released for the edit, as in the tree stage
    $mux setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $test_clock_delay_cell -load_pins $load_pin \
      -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
      -buffer_name test_clock_delay]
    $mux setDoNotTouch 1
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
  }
  unset_case_analysis [get_ports $test_mode_port]
  unset_case_analysis [get_ports $scan_enable_port]
}

# setup, then hold with a small margin for the routed parasitics
repair_design -match_cell_footprint
repair_timing -setup -repair_tns 100 -max_passes 10
if {[info exists rebuffer_chain_min]} {
  remove_rebuffer_chains $rebuffer_chain_min
}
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
