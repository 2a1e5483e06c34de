source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
read_db $build_dir/5_1_grt.odb
set_layers

# The lane came down to 4 violations by the third round, and each later round
# swept the whole lane for two minutes without clearing them, so the router
# stops after round 5 and the last violations go to the ECO stage. A level's
# route.tcl may stop it sooner.
set drt_iterations 5
set route_settings $::env(FLOW_DIR)/$::env(BLOCK)/route.tcl
if {[file exists $route_settings]} {
  source $route_settings
}
detailed_route -output_drc $build_dir/5_route_drc.rpt \
  -droute_end_iter $drt_iterations \
  -save_guide_updates \
  -verbose 1
check_antennas -report_file $build_dir/5_route_antenna.txt

write_stage 5_route
