# rcc_lane, scan capture mode

create_clock -name clk_shift -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

# The tester holds the test controls for the whole capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set shift [at_mean_arrival clk_shift]

# every port, split as in functional mode
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 12.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 14.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
