source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/extract_corners.tcl

# parasitics of the final database, as the finish stage extracts them:
# EXTRACT_PREFIX_typ.spef, _slow.spef and _fast.spef
read_db $build_dir/6_final.odb
extract_corners $::env(EXTRACT_PREFIX)
