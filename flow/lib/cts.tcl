source $::env(FLOW_DIR)/lib/common.tcl

flow_fail "the cts stage has no script yet"
