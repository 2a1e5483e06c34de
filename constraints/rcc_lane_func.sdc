# rcc_lane, functional mode

create_clock -name clk_pixel -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_pixel]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pixel]

# Test controls are 0 in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pixel]

# reset from the register stage in the top
set_input_delay {*}$pixel -max 3.0 [get_ports rst_n]
set_input_delay {*}$pixel -min 0.0 [get_ports rst_n]

# streams, samples, seams and configuration
set inputs [get_ports {ref_valid ref_sof ref_data* cam_valid cam_data* res_ready sum_ready smp_ready
  seam_lo_in_* seam_hi_in_* tbl_valid tbl_write tbl_en* tbl_bank* tbl_addr* tbl_wdata* cfg_*}]
set_input_delay {*}$pixel -max 6.0 $inputs
set_input_delay {*}$pixel -min 0.0 $inputs

set outputs [get_ports {ref_ready cam_ready res_valid res_data* sum_valid sum_data* smp_valid smp_data*
  seam_lo_out_* seam_hi_out_*}]
set_output_delay {*}$pixel -max 7.0 $outputs
set_output_delay {*}$pixel -min 0.0 $outputs

# table read data into the in-flight select of the top
set_output_delay {*}$pixel -max 7.5 [get_ports tbl_rdata*]
set_output_delay {*}$pixel -min 0.0 [get_ports tbl_rdata*]

# scan ports, idle here
set_input_delay {*}$pixel -max 6.0 [get_ports scan_in*]
set_input_delay {*}$pixel -min 0.0 [get_ports scan_in*]
set_output_delay {*}$pixel -max 7.0 [get_ports scan_out*]
set_output_delay {*}$pixel -min 0.0 [get_ports scan_out*]
