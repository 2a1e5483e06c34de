source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

# wrapper cells
set block [ord::get_db_block]
set handle [open $build_dir/1_synth_keep.txt]
set kept 0
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst [db_name $name]]
  if {$inst == "NULL"} {
    flow_fail "wrapper cell $name missing from the netlist"
  }
  # A clock gate comes in one size, and dont_touch on it would stop the resizer
  # from buffering the scan enable that reaches every gate.
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
close $handle
puts "floorplan: $kept wrapper cells set dont_touch"

# ABC buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend buffers [get_cells -quiet [$inst getName]]
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# cell figures without the ABC buffers
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $cell_area}]
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match "sg13g2_*df*" [$master getName]]} {
      incr flops
    }
  }
  return [list $cells $flops $area $macro_area]
}
lassign [cell_figures] cell_count flop_count cell_area macro_area
puts [format "floorplan: synthesized %d cells, %d flops, %.0f um2 of cells, %.0f um2 of macros (ABC buffers removed)" \
  $cell_count $flop_count $cell_area $macro_area]

source $::env(FLOW_DIR)/$::env(BLOCK)/floorplan.tcl

scan_swap
check_macro_placement

write_stage 2_1_floorplan
