source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
load_design $build_dir/3_1_gpl.odb
read_constraints
set_layers

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kept loads of the test controls
# Each kept cell on these nets (the top's clock muxes and the stagger) takes
# the control from a buffer of its own beside it, so that repair can buffer
# the rest of the net like any other. r33 kept the muxes on the bare port net,
# 2.61 ns of slew at u_clock_mux_pixel.u_cell/S at slow.
if {[info exists kept_load_nets]} {
  foreach name $kept_load_nets {
    set count 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![$inst isDoNotTouch]} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_kept -net_name ${name}_kept_net
      $inst setDoNotTouch 1
      incr count
    }
    puts "place: $count kept loads of $name behind buffers of their own"
  }
}

if {$buffer_port_cells} {
  buffer_ports -inputs -outputs
}

# edge port buffers
# A port over a hardened block has its buffer in the spine's outermost row
# straight below or above the pin, so that its net runs along the pin's
# TopMetal1 track across the block and turns only in the spine. In r33 the
# first gates stood hundreds of um off to the side, and 3,298 gcells over the
# lanes overflowed with the turns of these nets.
# The buffer's pin on the port net must stand in the pin's own gcell column
# (route_gcell), or the global router may put the net's turn at the die's
# edge over the block. Legalization moved 135 of r34's 199 buffers off their
# column, and repair resized one to sg13g2_buf_16, wider than the pins'
# 6.56 um pitch.
if {[info exists edge_port_blocks]} {
  set die [$block getDieArea]
  set north_limit [$die yMax]
  set south_limit [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $edge_port_blocks} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] == [$die yMax]} {
      set north_limit [expr {min($north_limit, [$box yMin])}]
    }
    if {[$box yMin] == [$die yMin]} {
      set south_limit [expr {max($south_limit, [$box yMax])}]
    }
  }
  set north_y ""
  set south_y ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $north_limit && ($north_y eq "" || [$box yMin] > $north_y)} {
      set north_y [$box yMin]
    }
    if {[$box yMin] >= $south_limit && ($south_y eq "" || [$box yMin] < $south_y)} {
      set south_y [$box yMin]
    }
  }
  set gcell [expr {round($route_gcell * $dbu)}]
  set moved 0
  set fixed 0
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin yMax] == [$die yMax]} {
      set row_y $north_y
    } elseif {[$pin yMin] == [$die yMin]} {
      set row_y $south_y
    } else {
      continue
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend buffers $iterm
      }
    }
    if {[llength $buffers] != 1} {
      lappend unbuffered [$bterm getName]
      continue
    }
    set iterm [lindex $buffers 0]
    set buffer [$iterm getInst]
    set width [[$buffer getMaster] getWidth]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set row ""
    set inside 0
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] != $row_y} {
        continue
      }
      if {$row eq ""} {
        set row $candidate
      }
      if {[$box xMin] <= $pin_x - $width && $pin_x + $width <= [$box xMax]} {
        set row $candidate
        set inside 1
      }
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set terminal [[$iterm getMTerm] getBBox]
    set offset [expr {([$terminal xMin] + [$terminal xMax]) / 2}]
    set column [expr {$pin_x / $gcell}]
    set x [expr {$origin + ($pin_x - $offset - $origin) / $site * $site}]
    if {($x + $offset) / $gcell != $column} {
      set x [expr {$x + $site}]
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    incr moved
    set free [expr {$inside && ($x + $offset) / $gcell == $column}]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$x < [$box xMax] && $x + $width > [$box xMin] && $row_y < [$box yMax] && $row_y >= [$box yMin]} {
        set free 0
      }
    }
    # Fixing them (FIRM and dont_touch, with or without their nets) stopped
    # the repairs in r35's first attempts: RSZ-3006 on a kept load, ODB-0373
    # on a kept net. So they stay PLACED, and legalization may move them.
    if {$free} {
      incr fixed
    }
  }
  puts "place: $moved edge port buffers moved into the spine's outermost rows, $fixed in their pin's gcell column before legalization"
  if {[llength $unbuffered] > 0} {
    puts "place: edge ports without a buffer of their own: $unbuffered"
  }
}

# slew, capacitance and fanout
repair_design -match_cell_footprint


# setup repair against the placement estimate
repair_timing -setup -repair_tns 100 -max_passes 10
if {[info exists rebuffer_chain_min]} {
  remove_rebuffer_chains $rebuffer_chain_min
}

# legal rows
# The padding is given to the cell masters alone. Given to a hardened lane too,
# it failed the placement check on the lanes at the die's south edge.
set cell_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cell_masters [[$inst getMaster] getName]
  }
}
set cell_masters [lsort -unique $cell_masters]
set_placement_padding -masters $cell_masters -left 1 -right 1
detailed_placement -max_displacement $max_displacement
optimize_mirroring
set_placement_padding -masters $cell_masters -left 0 -right 0
detailed_placement -max_displacement $max_displacement
connect_supplies

check_legal
check_macro_placement
check_supplies placed

# reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/3_place_timing_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_drv.txt

write_stage 3_place
write_def $build_dir/3_place.def
