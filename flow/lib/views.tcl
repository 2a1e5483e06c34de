source $::env(FLOW_DIR)/lib/common.tcl

# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

read_physical_views
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$cell_lib($corner).lib
foreach master $macro_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_lib($corner).lib
}
read_db $build_dir/$stage.odb

# Clocks only: no driving cell, so the port's own driver stays out of every arc.
create_clock -name clk_pixel -period 10.0 [get_ports clk]
source $platform_dir/setRC.tcl
# A view of a stage before the tree serves only to start the level above.
if {$stage ni {3_place 3_1_gpl}} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design_top}_$corner $build_dir/${design_top}_$corner.lib
