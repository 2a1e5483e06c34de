source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
read_db $build_dir/5_1_grt.odb
set_layers

# The lane came down to 4 violations by the third round, and each later round
# swept the whole lane for two minutes without clearing them, so the router
# stops after round 5 and the last violations go to the ECO stage.
detailed_route -output_drc $build_dir/5_route_drc.rpt \
  -droute_end_iter 5 \
  -save_guide_updates \
  -verbose 1
check_antennas -report_file $build_dir/5_route_antenna.txt

write_stage 5_route
