source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
load_design $build_dir/2_floorplan.odb
read_constraints
set_layers

# Every kit flop has an asynchronous reset pin, which synthesis ties high from one
# cell. A tie cell for each load, made before placement so that the placer
# spreads them, keeps that net out of the slew repair.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
connect_supplies

# A level's engines that must stay compact get fences, once the tie cells exist.
if {[info exists fences]} {
  create_fences $fences
}

# A level with its own pin script places its cells first, then its pins next
# to the cells that use them, then the cells again.
if {![info exists global_place_padding]} {
  set global_place_padding 1
}
set padding [list -pad_left $global_place_padding -pad_right $global_place_padding]
set pin_script $::env(FLOW_DIR)/$::env(BLOCK)/pins.tcl
if {[file exists $pin_script]} {
  global_placement -skip_io -density $place_density {*}$padding
  source $pin_script
}
global_placement -density $place_density {*}$padding
if {[info exists fences]} {
  remove_fences
}

# scan chains by location
scan_stitch $build_dir/3_1_gpl_chains.txt
connect_supplies

# checks that stop the flow
check_constrained
check_macro_placement
check_supplies unplaced

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage 3_1_gpl
