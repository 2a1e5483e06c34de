# check-shift case: the lane alone in capture

create_clock -name clk_shift -period 20.0 [get_ports clk]
set_input_delay -clock clk_shift 0.0 [get_ports {a b s}]
set_output_delay -clock clk_shift 0.0 [get_ports {y z}]
