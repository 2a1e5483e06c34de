# Setup of the refit engine's prediction (into factor) and update (into the store, named
# tbl_wdata) at the slow corner, on the netlist of refit_timing_synth.tcl (sta)

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(REFIT_OUT)/engine.v
link_design rcc_refit_engine

# clock and on-chip variation as constraints/pelmo_rcc_func.sdc
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The same load on every net stands in for wires, which synthesis does not see.
set wire_load $::env(REFIT_WIRE_LOAD)
foreach net [get_nets *] {
  set_load $wire_load $net
}

foreach group {factor tbl_wdata} {
  set path [lindex [find_timing_paths -to [get_pins ${group}*/D] -path_delay max] 0]
  if {$path eq ""} {
    error "refit-timing: no path into $group"
  }
  puts [format "refit-timing: wire load %s pF, worst path into %s: slack %.2f ns, from %s" \
    $wire_load $group [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
report_checks -from [all_registers -clock_pins] -to [get_pins factor*/D] -path_delay max -digits 3
