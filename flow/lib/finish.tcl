source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1

read_physical_views
# the last stage on the routed database (FINISH_INPUT in flow.mk)
load_design $build_dir/$::env(FINISH_INPUT).odb

# Fill on a layer is taken out wherever it comes within a micron of a
# blockage of the level's own on that layer. The top reads the lanes' Metal5
# obstruction as blockages of its own (block_obstructions in common.tcl), and
# density_fill does not respect those: r33 put 725,730 Metal5 fill shapes on
# the top, 597,731 of them over the lanes, and sign-off's LVS found 857,538
# wires touching the lanes' inner metal. A level without such blockages (the
# lane) keeps all its fill.
proc remove_fill_near_blockages {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bloat [expr {round($margin * $dbu)}]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
      [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
  }
  set removed 0
  foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$name eq $layer && [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "fill: $removed shapes removed within $margin um of [llength $boxes] blockages"
}

# density_fill keeps its shapes off the wires but not off a port's pin that
# has no wire: r40 put a Metal3 fill shape on ahb_hprot[0], an input that the
# top does not use, and sign-off's LVS found the short. So fill on a pin's
# layer goes within a margin of each pin of a net without wires.
proc remove_fill_near_open_ports {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bloat [expr {round($margin * $dbu)}]
  set boxes {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
          [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
      }
    }
  }
  set removed 0
  foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$name eq $layer && [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "fill: $removed shapes removed within $margin um of [llength $boxes] pins without wires"
}

# metal fill for the density rules
density_fill -rules $platform_dir/fill.json
remove_fill_near_blockages 1.0
remove_fill_near_open_ports 1.0

# hand-off abstracts of the hardened blocks
# The level has routed with its own obstructions in place of the blocks'
# dropped layers (block_route_view in common.tcl). The final database takes
# the abstract that each block hands off: its master is swapped for the one
# in the block's own LEF, and the stand-in obstructions and the route view go.
if {[info exists route_view_drop_layers]} {
  # the pin bands' obstructions of the ECO stage (flow/<level>/lane_edge.tcl)
  if {[file exists $::env(FLOW_DIR)/$::env(BLOCK)/lane_edge.tcl]} {
    source $::env(FLOW_DIR)/$::env(BLOCK)/lane_edge.tcl
    lane_edge_remove
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $route_view_drop_layers} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  foreach {name lef} $hardened_blocks {
    set route_lib [[$db findMaster $name] getLib]
    read_lef -library $lef
    set abstract [[$db findLib [file rootname [file tail $lef]]] findMaster $name]
    if {$abstract eq "NULL" || $abstract eq ""} {
      flow_fail "finish: $lef holds no master $name"
    }
    set swapped 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        if {![$inst swapMaster $abstract]} {
          flow_fail "finish: [$inst getName] does not take the master of $lef"
        }
        incr swapped
      }
    }
    odb::dbLib_destroy $route_lib
    puts "finish: $swapped instances of $name on the abstract of $lef"
  }
  puts "finish: $removed stand-in obstructions removed"
}
# A net that shares an instance's name cannot be written as Verilog. The place
# stage of r34 named its kept-load buffers and their nets alike.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

connect_supplies
check_supplies placed

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# hand-off constraints with the tree in place
read_constraints
set_propagated_clock [all_clocks]
write_sdc $build_dir/6_final.sdc

# One extraction a corner: typical on the kit's rules, slow and fast with the
# capacitance scaled by 1.12 and 0.88, as the top's ECO stages scale it
# (eco_extract.tcl). adjust_rc scales what is stored, so each corner is
# extracted afresh. The slow and fast timing is reported on its own set.
source $::env(FLOW_DIR)/lib/extract_corners.tcl
extract_corners $build_dir/6_final
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/6_final_timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/6_final_timing_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_drv.txt
report_clock_skew > $build_dir/6_final_skew.txt
