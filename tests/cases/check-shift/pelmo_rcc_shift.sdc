# check-shift case: a group clock for each lane and the shift SDC's cut between groups

create_clock -name clk_shift -period 20.0 [get_ports clk_shift]
create_generated_clock -name clk_shift_lane0 -source [get_ports clk_shift] -combinational [get_pins tap0/X]
create_generated_clock -name clk_shift_lane1 -source [get_ports clk_shift] -combinational [get_pins tap1/X]
set_input_delay -clock clk_shift 0.0 [get_ports d]
set_output_delay -clock clk_shift 0.0 [get_ports {q0 q1}]

# Cut as in the design's shift SDC. Here it also hides u_lane0/r0/SCD and
# u_lane0/r2/D, which shift does use.
set_false_path -from [get_clocks clk_shift] -to [get_clocks clk_shift_lane*]
set_false_path -from [get_clocks clk_shift_lane*] -to [get_clocks clk_shift]
