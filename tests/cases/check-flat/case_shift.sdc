# check-flat case: as case_func.sdc, with the input timed against a lane's
# clock port, which is a hierarchical pin in the flat netlist

create_clock -name clk -period 0.5 [get_ports clk]
set_input_delay -clock clk -reference_pin [get_pins u_lane0/clk] 0.0 [get_ports d]
set_output_delay -clock clk 0.0 [get_ports q]
