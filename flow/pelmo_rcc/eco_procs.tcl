# pelmo_rcc: procedures of the timing round on the routed top (eco_timing.tcl)
# extract_for_eco and insert_antenna_diodes are the ECO stage's (eco.tcl),
# which keeps its own copies until that stage is built again.

# Extraction deletes the router's patches from the wires that it reads, so it
# runs in a session of its own on a copy; the slow and fast sets are scaled
# as sign-off scales them (eco_extract.tcl).
proc extract_for_eco {name} {
  global build_dir
  set copy $build_dir/${name}_extract.odb
  write_db $copy
  exec env EXTRACT_ODB=$copy EXTRACT_NAME=$name \
    openroad -no_init -threads $::env(NUM_THREADS) -exit $::env(FLOW_DIR)/$::env(BLOCK)/eco_extract.tcl >@ stdout 2>@ stderr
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
  detailed_placement -max_displacement $max_displacement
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
