# Setup of the refit engine's prediction and update after the repair that the flow gives a
# netlist, on the netlist of refit_timing_synth.tcl and with no placement (openroad)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(REFIT_OUT)/engine.v
link_design rcc_refit_engine

# ABC's buffers come out, as at the start of the floorplan
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    lappend buffers [get_cells -quiet [$inst getName]]
  }
}
remove_buffers {*}$buffers

# clock, variation and design rules as constraints/pelmo_rcc_func.sdc
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# With no placement the wires have no length, so every net gets the same load instead.
set wire_load $::env(REFIT_WIRE_LOAD)
foreach net [get_nets *] {
  set_load $wire_load $net
}

# Repair as at placement, asked for 1.5 ns of margin so that the result shows how far
# sizing and buffering can take each path.
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
repair_design
repair_timing -setup -setup_margin 1.5 -repair_tns 100 -max_passes 10

foreach group {factor tbl_wdata} {
  set path [lindex [find_timing_paths -to [get_pins ${group}*/D] -path_delay max] 0]
  if {$path eq ""} {
    error "refit-timing: no path into $group"
  }
  puts [format "refit-timing: repaired, wire load %s pF, worst path into %s: slack %.2f ns, from %s" \
    $wire_load $group [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
