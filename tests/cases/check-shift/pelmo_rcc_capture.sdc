# check-shift case: one clock, groups told apart by instance

create_clock -name clk_shift -period 20.0 [get_ports clk_shift]
set_input_delay -clock clk_shift 0.0 [get_ports d]
set_output_delay -clock clk_shift 0.0 [get_ports {q0 q1}]
