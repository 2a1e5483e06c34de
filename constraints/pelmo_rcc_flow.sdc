# pelmo_rcc, implementation flow: functional and scan timing together

create_clock -name clk_pixel -period 10.0 [get_ports clk_pixel]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
create_clock -name clk_shift -period 20.0 [get_ports clk_shift]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode chooses between the functional clocks and clk_shift at every clock
# root, so the two sides never meet in a path.
set_clock_groups -logically_exclusive -group {clk_pixel clk_fabric} -group clk_shift

# The stagger is held off here. With scan_en free, the plain and the delayed
# clock would both reach each lane, and the timer would pair the earliest with
# the latest. The stagger itself is timed in the shift mode at sign-off, and
# the lane chain ports below count from the lane clock pin either way.
set_case_analysis 0 [get_pins {u_stagger.g_group[*].u_select.u_cell/S}]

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
set shift [at_mean_arrival clk_shift]

# reference stream
set_input_delay {*}$pixel -max 4.0 [get_ports {ref_valid ref_data*}]
set_input_delay {*}$pixel -min 0.0 [get_ports {ref_valid ref_data*}]

# camera stream
set_input_delay {*}$pixel -max 4.5 [get_ports {cam_valid cam_data*}]
set_input_delay {*}$pixel -min 0.0 [get_ports {cam_valid cam_data*}]

# ready outputs, straight from flops
set_output_delay {*}$pixel -max 5.0 [get_ports {ref_ready cam_ready}]
set_output_delay {*}$pixel -min 0.0 [get_ports {ref_ready cam_ready}]

# results and tile summaries
set_output_delay {*}$pixel -max 5.0 [get_ports {res_valid res_data* sum_valid sum_data*}]
set_output_delay {*}$pixel -min 0.0 [get_ports {res_valid res_data* sum_valid sum_data*}]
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
# Their hold is false against the functional clocks only: in the shift and
# capture modes the resets are inputs of the tester on clk_shift, hold
# included, and r44's flow, with hold false from both pins against every
# clock, left -0.120 ns at rst_pixel_n and a removal of -0.076 ns at
# rst_fabric_n in those modes at fast, which no repair had seen.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_pixel_n]
set_false_path -hold -from [get_ports rst_pixel_n] -to [get_clocks {clk_pixel clk_fabric}]

# The pixel reset synchronizer has no clear pin, so its first stage is a data
# endpoint. The flow's endpoint check wants a clock on its input, so the flow
# alone gives the pin one; the maximum delay above still sets the bound.
set_input_delay -clock clk_pixel 0.0 [get_ports rst_pixel_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n] -to [get_clocks {clk_pixel clk_fabric}]

# The resets' hold as the shift and capture constraints time it. The minimum
# alone: a maximum of 8 ns on clk_shift counted into the bounds above, and in
# r45's first build the flow read -11.15 ns from rst_pixel_n into the refit
# registers at the global route, a path that no sign-off mode has.
set_input_delay {*}$shift -min 0.0 -add_delay [get_ports {rst_pixel_n rst_fabric_n}]

# The AHB crossing is a four-phase handshake through two-stage synchronizers,
# with its words held while it runs. One period of the receiving clock gets
# the held words settled before their request or acknowledge is seen.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_pixel]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_pixel]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_pixel] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_pixel] -to [get_clocks clk_fabric]

# test controls and top chains, free here so that shift paths get hold repair
set test_inputs [get_ports {test_mode scan_en scan_in[8] scan_in[9]}]
set_input_delay {*}$shift -max 8.0 $test_inputs
set_input_delay {*}$shift -min 0.0 $test_inputs
set_output_delay {*}$shift -max 8.0 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[8] scan_out[9]}]

# Each scan_out is the chain's end through an AND with test_mode. test_mode is
# a constant by case analysis in every sign-off mode and changes only while
# clk_shift is stopped, so its path to scan_out exists only in these merged
# constraints, where it would take the input and output budgets of one period.
set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]

# For the same reason test_mode has no setup path here. Its hold paths stay, so
# that the shift paths get hold repair. Without this, repair worked on test_mode
# into the lanes' pins at -8.2 ns, a path no sign-off mode contains.
set_false_path -setup -from [get_ports test_mode]

# lane chains, from the lane clock pin
foreach lane {0 1 2 3} {
  set group [list -clock clk_shift -reference_pin [get_pins u_lane$lane/clk]]
  set chain_in [get_ports [list "scan_in\[[expr {2 * $lane}]\]" "scan_in\[[expr {2 * $lane + 1}]\]"]]
  set chain_out [get_ports [list "scan_out\[[expr {2 * $lane}]\]" "scan_out\[[expr {2 * $lane + 1}]\]"]]
  set_input_delay {*}$group -max 8.0 $chain_in
  set_input_delay {*}$group -min 0.0 $chain_in
  set_output_delay {*}$group -max 8.0 $chain_out
  set_output_delay {*}$group -min 0.0 $chain_out
}
