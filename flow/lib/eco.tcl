source $::env(FLOW_DIR)/lib/common.tcl

flow_fail "the eco stage has no script yet"
