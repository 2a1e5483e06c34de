source $::env(FLOW_DIR)/lib/common.tcl

flow_fail "the finish stage has no script yet"
