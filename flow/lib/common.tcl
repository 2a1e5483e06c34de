source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set_thread_count $::env(NUM_THREADS)

source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/fence.tcl

# Yosys writes flattened names as escaped identifiers, whose brackets the database escapes.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# physical views
proc read_physical_views {} {
  global platform_dir sram_dir macro_masters hardened_blocks
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach {name lef} $hardened_blocks {
    read_lef [block_route_view $name $lef]
  }
}

# The global router takes a hardened block's obstruction on one layer as a
# blockage of the layer above it too: with the lane's Metal5 obstruction it
# gave TopMetal1 no capacity over the lanes, the only layer that the top may
# use there (a one-net trial with the lane's abstract: TopMetal1 46,708
# resources with it, 157,786 without, Metal5 blocked alike by an obstruction
# of the top's own). A level that lists such layers (route_view_drop_layers)
# reads the block's abstract without their obstructions, and its floorplan
# puts each dropped shape back as an obstruction of its own over the block
# (block_obstructions), which the router takes on that layer alone.
proc block_route_view {name lef} {
  global route_view_drop_layers build_dir dropped_obstructions
  if {![info exists route_view_drop_layers]} {
    return $lef
  }
  set input [open $lef]
  set lines [split [read $input] "\n"]
  close $input
  set kept {}
  set in_obs 0
  set layer ""
  set dropped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in $route_view_drop_layers} {
        continue
      }
    } elseif {$in_obs && $layer in $route_view_drop_layers} {
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend dropped [list $layer $x0 $y0 $x1 $y1]
        continue
      }
      flow_fail "block route view: unread line in the $layer obstruction of $lef: $line"
    }
    lappend kept $line
  }
  if {[llength $dropped] == 0} {
    flow_fail "block route view: no obstruction on $route_view_drop_layers in $lef"
  }
  set dropped_obstructions($name) $dropped
  set view $build_dir/${name}_route.lef
  set output [open $view w]
  puts -nonewline $output [join $kept "\n"]
  close $output
  puts "block route view: $view without [llength $dropped] obstruction shapes on $route_view_drop_layers"
  return $view
}

# The dropped shapes as obstructions of the level over each instance of the block.
proc block_obstructions {name} {
  global dropped_obstructions
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} {
      continue
    }
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set orientation [$inst getOrient]
    foreach shape $dropped_obstructions($name) {
      lassign $shape layer x0 y0 x1 y1
      if {$orientation in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orientation in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orientation ni {R0 MX MY R180}} {
        flow_fail "block obstructions: orientation $orientation of [$inst getName] not handled"
      }
      # held inside the die, since the abstract's shapes reach 0.63 um past the block
      set die [$block getDieArea]
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {max([$die xMin], round(($x + $x0) * $dbu))}] [expr {max([$die yMin], round(($y + $y0) * $dbu))}] \
        [expr {min([$die xMax], round(($x + $x1) * $dbu))}] [expr {min([$die yMax], round(($y + $y1) * $dbu))}]
      incr count
    }
  }
  puts "block obstructions: $count shapes over the instances of $name"
  return $count
}

# timing views, slow for setup and fast for hold
proc read_timing_views {} {
  global platform_dir sram_dir macro_masters hardened_blocks
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $macro_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    # The SRAM's fast view is characterised at -55 C, not -40 C.
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
  foreach {name lef} $hardened_blocks {
    foreach corner {slow fast} {
      set lib [file rootname $lef]_$corner.lib
      if {[file exists $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc load_design {odb} {
  read_timing_views
  read_db $odb
}

# constraints, derates and parasitics
proc read_constraints {} {
  global platform_dir
  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    flow_fail "constraints $sdc not found"
  }
  tee -variable sdc_messages -quiet [list read_sdc $sdc]
  puts $sdc_messages
  check_constraints_matched $sdc $sdc_messages

  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_clock_uncertainty -setup 0.3 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]

  source $platform_dir/setRC.tcl
}

# global_connect skips dont_touch cells, so their flag is lifted meanwhile
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc set_layers {} {
  global min_routing_layer max_routing_layer clock_layers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
  set_wire_rc -clock -layer Metal5
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Setup repair strings rebuffer cells of size 1 one after another on a path and
# then fails on it: r23's worst top path (-6.46 ns at slow, u_refit.a_weight
# to u_refit.factor) ran through fourteen of them in series, about 1.5 ns.
# Chains of at least min_length such cells, each the only load of the one
# before, are taken out again. remove_buffers with no names strips every
# buffer, so it is called only with a list that is not empty.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set names {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    # a chain starts where the driver is not a rebuffer cell
    set head 1
    if {$input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set head 0
        }
      }
    }
    if {!$head} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads {}
      set output_net NULL
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
        break
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      foreach member $chain {
        lappend names [$member getName]
      }
    }
  }
  puts "rebuffer chains: $chains of $min_length or more cells, [llength $names] cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
