# Setup repair on a routed top and its own extraction, without moving or routing anything (environment as flow/flow.mk sets it, plus ODB, SPEF and OUT)

source $::env(FLOW_DIR)/lib/common.tcl
load_design $::env(ODB)
read_constraints
set_layers
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set out $::env(OUT)

puts "== before"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators > $out/before_drv.txt
report_checks -path_delay max -group_path_count 5 -format end > $out/before_ends.txt

# slew first, as the ECO stage does
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
puts "== after repair_design"
report_worst_slack -max
report_tns

repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
puts "== after repair_timing -setup"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators > $out/after_drv.txt
report_checks -path_delay max -group_path_count 5 -format end > $out/after_ends.txt
