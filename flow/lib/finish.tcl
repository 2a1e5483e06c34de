source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1

read_physical_views
# the last stage on the routed database (FINISH_INPUT in flow.mk)
load_design $build_dir/$::env(FINISH_INPUT).odb

# Fill shapes that overlap any box of a list {layer x0 y0 x1 y1} (database
# units) come out. The boxes are indexed on a grid of 50 um cells, since the
# top has some 10^5 fill shapes on each layer and 10^3 boxes.
proc remove_fill_in_boxes {boxes what} {
  set block [ord::get_db_block]
  set bin [expr {50 * [$block getDbUnitsPerMicron]}]
  array set index {}
  set count 0
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        lappend index($layer,$i,$j) $count
      }
    }
    incr count
  }
  set removed 0
  foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    set hit 0
    for {set i [expr {$fx0 / $bin}]} {$i <= $fx1 / $bin && !$hit} {incr i} {
      for {set j [expr {$fy0 / $bin}]} {$j <= $fy1 / $bin && !$hit} {incr j} {
        if {![info exists index($name,$i,$j)]} {
          continue
        }
        foreach k $index($name,$i,$j) {
          lassign [lindex $boxes $k] layer x0 y0 x1 y1
          if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  puts "fill: $removed shapes removed $what ([llength $boxes] boxes)"
}

proc bloated_box {layer box margin} {
  return [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Fill on a layer is taken out wherever it comes within a micron of a
# blockage of the level's own on that layer. The top reads the lanes' Metal5
# obstruction as blockages of its own (block_obstructions in common.tcl), and
# density_fill does not respect those: r33 put 725,730 Metal5 fill shapes on
# the top, 597,731 of them over the lanes, and sign-off's LVS found 857,538
# wires touching the lanes' inner metal. A level without such blockages (the
# lane) keeps all its fill.
proc remove_fill_near_blockages {margin} {
  set block [ord::get_db_block]
  set bloat [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} {
      continue
    }
    lappend boxes [bloated_box [$layer getName] $box $bloat]
  }
  remove_fill_in_boxes $boxes "within $margin um of the blockages"
}

# density_fill keeps its shapes off the wires but not off a port's pin that
# has no wire: r40 put a Metal3 fill shape on ahb_hprot[0], an input that the
# top does not use, and sign-off's LVS found the short. So fill on a pin's
# layer goes within a margin of each pin of a net without wires.
proc remove_fill_near_open_ports {margin} {
  set block [ord::get_db_block]
  set bloat [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [bloated_box [[$box getTechLayer] getName] $box $bloat]
      }
    }
  }
  remove_fill_in_boxes $boxes "within $margin um of the pins without wires"
}

# Each layer at each place is filled by one level only. Over a lane the top
# routes TopMetal1 and puts its TopMetal2 straps, and in the lane's pin band
# (the edge strip that the lane's abstract leaves open on the pin layers) the
# top's wires reach the pins; the lane fills the rest of Metal1 to Metal5. A
# lane that filled TopMetal1 and TopMetal2 as well met the top's fill over it
# in the merged layout: fill wider than 10 um where the two overlapped, and
# under 3 um apart or from TopMetal1 elsewhere (TM1Fil.a1, b and c, TM2Fil.a1
# and b); and the two levels' Metal3 fill met at a lane's corner (M3Fil.c).
set fill_lower_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set fill_upper_layers {TopMetal1 TopMetal2}

# A hardened level: none on the upper layers, and none within a band of its
# outline on the lower ones, the pin band plus the margin on the pins' edge.
proc remove_fill_for_level_above {margin} {
  global fill_lower_layers fill_upper_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bloat [expr {round($margin * $dbu)}]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  # the pins' band: up to one spacing above the highest pin (abstract.tcl),
  # on the south edge, where the lane's pins are
  set band 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] > $y0 + $bloat} {
          flow_fail "fill: pin [$bterm getName] is not on the south edge"
        }
        set band [expr {max($band, [$box yMax] - $y0)}]
      }
    }
  }
  set south [expr {$y0 + $band + round(0.21 * $dbu) + $bloat}]
  set boxes {}
  foreach layer $fill_upper_layers {
    lappend boxes [list $layer $x0 $y0 $x1 $y1]
  }
  foreach layer $fill_lower_layers {
    lappend boxes [list $layer $x0 $y0 $x1 $south] \
      [list $layer $x0 [expr {$y1 - $bloat}] $x1 $y1] \
      [list $layer $x0 $y0 [expr {$x0 + $bloat}] $y1] \
      [list $layer [expr {$x1 - $bloat}] $y0 $x1 $y1]
  }
  remove_fill_in_boxes $boxes "on the upper layers and within the pin band and $margin um of the outline"
}

# A level with hardened blocks: none on the lower layers over a block or
# within the margin of its outline, and none on the upper layers within the
# fill's spacing to other metal (space_to_non_fill) of a block's own shapes,
# which density_fill does not see inside a block.
proc remove_fill_over_blocks {margin upper_spacing} {
  global fill_lower_layers fill_upper_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bloat [expr {round($margin * $dbu)}]
  set upper_bloat [expr {round($upper_spacing * $dbu)}]
  set boxes {}
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr blocks
    set outline [$inst getBBox]
    foreach layer $fill_lower_layers {
      lappend boxes [bloated_box $layer $outline $bloat]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
      flow_fail "fill: orientation $orientation of [$inst getName] not handled"
    }
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    lappend shapes {*}[$master getObstructions]
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || $layer eq "" || [$layer getName] ni $fill_upper_layers} {
        continue
      }
      # the master's shape in die coordinates, as block_obstructions places them
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$orientation in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orientation in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [$layer getName] [expr {$x + $x0 - $upper_bloat}] [expr {$y + $y0 - $upper_bloat}] \
        [expr {$x + $x1 + $upper_bloat}] [expr {$y + $y1 + $upper_bloat}]]
    }
  }
  if {$blocks == 0} {
    flow_fail "fill: no hardened block found"
  }
  remove_fill_in_boxes $boxes "over $blocks blocks and near their upper-layer shapes"
}

# metal fill for the density rules
density_fill -rules $platform_dir/fill.json
remove_fill_near_blockages 1.0
remove_fill_near_open_ports 1.0
if {[info exists hardened_blocks] && [llength $hardened_blocks] > 0} {
  # TopMetal1 fill keeps 4.9 um from other metal (the platform's fill rules)
  remove_fill_over_blocks 1.0 4.9
} else {
  remove_fill_for_level_above 1.0
}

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

source $::env(FLOW_DIR)/lib/guard_diodes.tcl
if {[guard_diodes_check $build_dir/6_final_guard_diodes.txt] > 0} {
  flow_fail "guard diodes: places unguarded or diodes astray, see 6_final_guard_diodes.txt"
}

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
