# pelmo_rcc, scan shift mode

create_clock -name clk_shift -period 20.0 [get_ports clk_shift]

# The lane groups get clocks of their own at the lane clock muxes, so that each
# lane's chain ports count from that group's staggered edge.
foreach lane {0 1 2 3} {
  create_generated_clock -name clk_shift_lane$lane -source [get_ports clk_shift] -combinational \
    [get_pins u_clock_mux_lane$lane.u_cell/X]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester holds the test controls for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set shift [at_mean_arrival clk_shift]

# Functional ports and resets are timed inputs of the tester here, with 8 ns of
# the 20 ns period on each side.
set inputs [get_ports {rst_pixel_n rst_fabric_n ref_valid ref_data* cam_valid cam_data* res_ready sum_ready
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$shift -max 8.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set outputs [get_ports {ref_ready cam_ready res_valid res_data* sum_valid sum_data* ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$shift -max 8.0 $outputs
set_output_delay {*}$shift -min 0.0 $outputs

# top chains
set_input_delay {*}$shift -max 8.0 [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$shift -min 0.0 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$shift -max 8.0 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[8] scan_out[9]}]

# Lane chains count from their group's edge at the lane clock pin, where the
# lane's own view takes over.
foreach lane {0 1 2 3} {
  set group [list -clock clk_shift_lane$lane -reference_pin [get_pins u_lane$lane/clk]]
  set chain_in [get_ports [list "scan_in\[[expr {2 * $lane}]\]" "scan_in\[[expr {2 * $lane + 1}]\]"]]
  set chain_out [get_ports [list "scan_out\[[expr {2 * $lane}]\]" "scan_out\[[expr {2 * $lane + 1}]\]"]]
  set_input_delay {*}$group -max 8.0 $chain_in
  set_input_delay {*}$group -min 0.0 $chain_in
  set_output_delay {*}$group -max 8.0 $chain_out
  set_output_delay {*}$group -min 0.0 $chain_out
}

# While scan_en is 1 every scan flop loads SCD, and no chain crosses a group, so
# the functional paths between groups carry nothing. These are the paths
# between the top and the lanes. The kit's scan flop checks D whatever SCE is,
# so they would otherwise show the stagger as hold misses of up to four steps.
# Since the merger handshakes and seams are registered in the top, no path runs
# from one lane straight to another.
set_false_path -from [get_clocks clk_shift] -to [get_clocks clk_shift_lane*]
set_false_path -from [get_clocks clk_shift_lane*] -to [get_clocks clk_shift]
