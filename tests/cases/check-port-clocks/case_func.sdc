# check-port-clocks case: ports against an ideal edge at the clock pin

create_clock -name clk_pixel -period 10.0 [get_ports clk]
set_input_delay -clock clk_pixel 1.0 [get_ports a]
set_output_delay -clock clk_pixel 1.0 [get_ports y]
