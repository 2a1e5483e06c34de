source $::env(FLOW_DIR)/lib/common.tcl

# One corner per session, as for the lane: with several corners loaded the
# fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$cell_lib($corner).lib
foreach {name lef} $hardened_blocks {
  read_liberty -corner $corner [file rootname $lef]_$corner.lib
}
read_db $build_dir/6_final.odb

# Clocks only, each at its port, so that the view holds the arcs of every mode
# and no driver or case setting of one mode.
create_clock -name clk_pixel -period 10.0 [get_ports clk_pixel]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
create_clock -name clk_shift -period 20.0 [get_ports clk_shift]
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design_top}_$corner $::env(HANDOFF_DIR)/${design_top}_$corner.lib
