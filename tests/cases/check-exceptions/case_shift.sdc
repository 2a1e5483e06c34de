# case_top, shift: the lane on a generated group clock, cut from the top both ways

create_clock -name clk_shift -period 20.0 [get_ports clk_shift]
create_generated_clock -name clk_shift_lane0 -source [get_ports clk_shift] -combinational [get_pins u_clock_mux_lane0/X]
set_propagated_clock [all_clocks]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_input_delay -clock clk_shift 8.0 [get_ports {rst_n d_in scan_in[2]}]
set_output_delay -clock clk_shift 8.0 [get_ports {q_out scan_out[2]}]
set lane [list -clock clk_shift_lane0 -reference_pin [get_pins u_lane0/clk]]
set_input_delay {*}$lane 8.0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$lane 8.0 [get_ports {scan_out[0] scan_out[1]}]

set_false_path -from [get_clocks clk_shift] -to [get_clocks clk_shift_lane*]
set_false_path -from [get_clocks clk_shift_lane*] -to [get_clocks clk_shift]
