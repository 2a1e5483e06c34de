source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
read_db $build_dir/2_floorplan.odb

# Only the shapes themselves are blocked, so the level above keeps the
# TopMetal1 tracks between the straps.
write_abstract_lef $build_dir/$design_top.lef
