source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set_thread_count $::env(NUM_THREADS)

source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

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
