# check-flat case: a period too short for the paths between the lanes

create_clock -name clk -period 0.5 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports d]
set_output_delay -clock clk 0.0 [get_ports q]
