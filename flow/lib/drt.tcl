source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
read_db $build_dir/5_1_grt.odb
set_layers

detailed_route -output_drc $build_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1
check_antennas -report_file $build_dir/5_route_antenna.txt

write_stage 5_route
