# Procedures of the ECO stages on a routed database: the top's ECO stage
# (pelmo_rcc/eco.tcl) and each level's timing round (BLOCK/eco_timing.tcl)

# Extraction deletes the router's patches from the wires that it reads (on
# r37's route, 89,160 before and none after), and r35 to r37 signed off with
# about 19,700 minimum-area faults on Metal2 to Metal4 from a stage that wrote
# its database after its last extraction. So each extraction runs in a session
# of its own, on a copy. Sign-off times the slow corner on the extraction's
# capacitance times 1.12 and the fast corner on 0.88 times, and the sets are
# scaled so (eco_extract.tcl).
proc extract_for_eco {name} {
  global build_dir
  set copy $build_dir/${name}_extract.odb
  write_db $copy
  exec env EXTRACT_ODB=$copy EXTRACT_NAME=$name \
    openroad -no_init -threads $::env(NUM_THREADS) -exit $::env(FLOW_DIR)/lib/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

# instance masters, to find the cells that an edit added or resized
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The new and resized cells are legalized with every other placed cell held.
proc move_changed_cells {masters_before} {
  global max_displacement
  set kept {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    } else {
      incr changed
    }
  }
  # In r45's lane, the second timing round's legalization found no site for
  # one resized buffer (fanout14409) within the level's displacement and
  # stopped (DPL-0036), so a failed legalization is tried once more with the
  # top's wider one before the stage stops.
  # In r47's lane, with the guard diodes in the free sites of the lane's
  # port rows, five resized flops and buffers there found no gap wide enough
  # even so (DPL-0036). A last try lets every cell move, so that the
  # legalizer can open a gap beside each; the cells it moves keep their nets
  # in the incremental route that the caller has open, and the count of them
  # is printed.
  if {[catch {detailed_placement -max_displacement $max_displacement} message]} {
    puts "eco: legalization failed ($message), again with a displacement of {300 1000}"
    if {[catch {detailed_placement -max_displacement {300 1000}} message]} {
      puts "eco: legalization failed ($message), again with every cell free to move"
      set places [dict create]
      foreach inst $kept {
        $inst setPlacementStatus PLACED
        dict set places [$inst getName] [$inst getLocation]
      }
      detailed_placement -max_displacement $max_displacement
      set moved 0
      foreach inst $kept {
        if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
          incr moved
        }
      }
      puts "eco: $moved unchanged cells moved to make room"
    }
  }
  check_legal
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# A diode beside each gate that an antenna report finds over its ratio.
proc insert_antenna_diodes {report master prefix} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $master]
  set file [open $report]
  set pins [dict create]
  set pin ""
  set net_name ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name term_name]} {
      set pin [list $net_name $inst_name]
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      dict set pins $pin 1
    }
  }
  close $file
  set count 0
  foreach pin [dict keys $pins] {
    lassign $pin net_name inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [db_name [string map {\\ {}} $inst_name]]]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [db_name [string map {\\ {}} $net_name]]]
    }
    if {$inst eq "NULL" || $net eq "NULL"} {
      flow_fail "antenna diodes: $net_name or $inst_name is not in the database"
    }
    set diode [odb::dbInst_create $block $diode_master ${prefix}_$count]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "antenna diodes: $count beside the gates in [file tail $report]"
}

# Slew repair by sizing alone. repair_design buffers, and a buffer on a new
# net is judged without parasitics: in r42b two sg13g2_buf_1 that it placed
# drove 0.37 and 0.32 pF after their route. Here the driver of each net over
# the slew limit takes the next larger cell of its footprint, every net keeps
# its extracted parasitics, and the check runs again on the new cells, for at
# most the given number of passes. Drivers that are ports, fixed, or already
# at their largest size are left as they are. Returns the number of cells
# resized.
proc size_slew_drivers {report passes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set drivers [dict create]
    while {[gets $file line] >= 0} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet [db_name $pin_name]]
      if {[llength $pin] == 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    close $file
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [db_name $name]]
      }
      if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
        continue
      }
      set next ""
      foreach larger {2 4 8 16} {
        if {$larger <= $size} {
          continue
        }
        set candidate [$db findMaster ${base}_$larger]
        if {$candidate ne "NULL"} {
          set next $candidate
          break
        }
      }
      if {$next eq ""} {
        continue
      }
      if {[$inst swapMaster $next]} {
        incr changed
      }
    }
    puts "slew sizing: pass $pass, [dict size $drivers] drivers of nets over the limit, $changed resized"
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  report_check_types -max_slew -violators > $report
  return $resized
}
