source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
load_design $build_dir/3_1_gpl.odb
read_constraints
set_layers

# slew, capacitance and fanout
estimate_parasitics -placement
if {$buffer_port_cells} {
  buffer_ports -inputs -outputs
}

# The resizer cannot buffer a net whose loads include kept clock muxes, so
# such nets (test controls at the top) are held out of repair. Their other
# loads, the lanes among them, move first to a net of their own behind a
# buffer, which repair then buffers along the spine (r24: 10.3 ns of slew at
# the lanes' test_mode pins, with the whole net left unbuffered).
if {[info exists repair_skip_nets]} {
  foreach name $repair_skip_nets {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        lappend loads [get_pins [db_name [$iterm getName]]]
      }
    }
    if {[llength $loads] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $loads \
        -buffer_name ${name}_split -net_name ${name}_loads
      puts "place: [llength $loads] loads of $name moved behind ${name}_split"
    }
    set_dont_touch [get_nets $name]
  }
}
repair_design -match_cell_footprint

# repair_timing moves pins on every net it touches, so the test nets are free again
if {[info exists repair_skip_nets]} {
  foreach name $repair_skip_nets {
    unset_dont_touch [get_nets $name]
  }
}

# setup repair against the placement estimate
repair_timing -setup -repair_tns 100 -max_passes 10
if {[info exists rebuffer_chain_min]} {
  remove_rebuffer_chains $rebuffer_chain_min
}

# legal rows
# The padding is given to the cell masters alone. Given to a hardened lane too,
# it failed the placement check on the lanes at the die's south edge.
set cell_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cell_masters [[$inst getMaster] getName]
  }
}
set cell_masters [lsort -unique $cell_masters]
set_placement_padding -masters $cell_masters -left 1 -right 1
detailed_placement -max_displacement $max_displacement
optimize_mirroring
set_placement_padding -masters $cell_masters -left 0 -right 0
detailed_placement -max_displacement $max_displacement
connect_supplies

check_legal
check_macro_placement
check_supplies placed

# reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/3_place_timing_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_drv.txt

write_stage 3_place
write_def $build_dir/3_place.def
