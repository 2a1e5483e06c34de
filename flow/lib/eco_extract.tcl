# Parasitics for an ECO round, slow and fast, in a session of its own on a copy
# of the database (extract_for_eco in eco_procs.tcl). Writes NAME_slow.spef and
# NAME_fast.spef with the factors of extract_corners.tcl.
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/extract_corners.tcl

read_db $::env(EXTRACT_ODB)
extract_corners $build_dir/$::env(EXTRACT_NAME) {slow fast}
