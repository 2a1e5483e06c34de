# rcc_lane, implementation flow: functional and scan timing together

create_clock -name clk_pixel -period 10.0 [get_ports clk]
create_clock -name clk_shift -period 20.0 -add [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Both clocks arrive on the one port, chosen by the clock muxes in the top, so
# they never meet in a path.
set_clock_groups -logically_exclusive -group clk_pixel -group clk_shift

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pixel]
set shift [at_mean_arrival clk_shift]

# reset from the register stage in the top
set_input_delay {*}$pixel -max 3.0 [get_ports rst_n]
set_input_delay {*}$pixel -min 0.0 [get_ports rst_n]

# streams, samples, seams and configuration
set inputs [get_ports {ref_valid ref_sof ref_data* cam_valid cam_data* res_ready sum_ready smp_ready
  seam_lo_in_* seam_hi_in_* tbl_valid tbl_write tbl_en* tbl_bank* tbl_addr* tbl_wdata* cfg_*}]
set_input_delay {*}$pixel -max 6.0 $inputs
set_input_delay {*}$pixel -min 0.0 $inputs

set outputs [get_ports {ref_ready cam_ready res_valid res_data* sum_valid sum_data* smp_valid smp_data*
  seam_lo_out_* seam_hi_out_*}]
set_output_delay {*}$pixel -max 7.0 $outputs
set_output_delay {*}$pixel -min 0.0 $outputs

# table read data into the in-flight select of the top
set_output_delay {*}$pixel -max 7.5 [get_ports tbl_rdata*]
set_output_delay {*}$pixel -min 0.0 [get_ports tbl_rdata*]

# test controls and chains, free here so that shift paths get hold repair
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$shift -max 12.0 $test_inputs
set_input_delay {*}$shift -min 0.0 $test_inputs
set_output_delay {*}$shift -max 14.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# Each scan_out is the chain's end through an AND with test_mode. test_mode is
# a constant by case analysis in every sign-off mode and changes only while
# clk_shift is stopped, so its path to scan_out exists only in these merged
# constraints, where its 12 ns input and 14 ns output budgets cannot both hold.
set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]
