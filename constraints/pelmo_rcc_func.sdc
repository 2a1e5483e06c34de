# pelmo_rcc, functional mode

create_clock -name clk_pixel -period 10.0 [get_ports clk_pixel]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls are 0 in functional operation, and the tester leaves the chain
# inputs at 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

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
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pixel]
set fabric [at_mean_arrival clk_fabric]

# reference stream
set_input_delay {*}$pixel -max 4.0 [get_ports {ref_valid ref_data*}]
set_input_delay {*}$pixel -min 0.0 [get_ports {ref_valid ref_data*}]

# camera stream
set_input_delay {*}$pixel -max 4.5 [get_ports {cam_valid cam_data*}]
set_input_delay {*}$pixel -min 0.0 [get_ports {cam_valid cam_data*}]

# Ready outputs leave straight from flops, so clock to output and the route to
# the north edge fit in half the cycle, and the source keeps the other half.
set_output_delay {*}$pixel -max 5.0 [get_ports {ref_ready cam_ready}]
set_output_delay {*}$pixel -min 0.0 [get_ports {ref_ready cam_ready}]

# results and tile summaries
set_output_delay {*}$pixel -max 5.0 [get_ports {res_valid res_data* sum_valid sum_data*}]
set_output_delay {*}$pixel -min 0.0 [get_ports {res_valid res_data* sum_valid sum_data*}]

# Ready inputs load only the output skid buffers, so they get the same half
# cycle as the results they answer.
set_input_delay {*}$pixel -max 5.0 [get_ports {res_ready sum_ready}]
set_input_delay {*}$pixel -min 0.0 [get_ports {res_ready sum_ready}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 8.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Both resets are asynchronous and enter through synchronizers. A bound of one
# period of the receiving clock makes each act within a cycle of its edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_pixel_n]
set_false_path -hold -from [get_ports rst_pixel_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# The AHB crossing is a four-phase handshake through two-stage synchronizers,
# with its words held while it runs. One period of the receiving clock gets
# the held words settled before their request or acknowledge is seen.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_pixel]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_pixel]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_pixel] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_pixel] -to [get_clocks clk_fabric]

# No receiver samples scan_out in functional operation, and after stitching it
# follows the last flop of its chain, whichever clock that has.
set_output_delay {*}$pixel -max 5.0 [get_ports scan_out*]
set_output_delay {*}$pixel -min 0.0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
