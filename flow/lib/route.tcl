source $::env(FLOW_DIR)/lib/common.tcl

flow_fail "the route stage has no script yet"
