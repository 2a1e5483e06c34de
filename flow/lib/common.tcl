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
    read_lef $lef
  }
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
