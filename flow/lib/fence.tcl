# Fences for engines whose loop must stay compact
# A fence holds an engine's registers, named by patterns, and the logic that
# feeds them alone.
# It spans the band between the hardened blocks above and below the die's
# centre, at the given width around the centre.

proc fanin_cone {insts {nets {}}} {
  set seen [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen $driver]} {
        continue
      }
      dict set seen $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $seen
}

proc engine_cells {block patterns} {
  set seeds {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend others $inst
    } elseif {[$master isSequential]} {
      set seed 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set seed 1
        }
      }
      if {$seed} {
        lappend seeds $inst
      } else {
        lappend others $inst
      }
    }
  }
  set output_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend output_nets [$bterm getNet]
    }
  }
  set own [fanin_cone $seeds]
  set shared [fanin_cone $others $output_nets]
  set members $seeds
  foreach inst [dict keys $own] {
    if {![dict exists $shared $inst]} {
      lappend members $inst
    }
  }
  return $members
}

proc create_fences {fences} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set low [$die yMin]
  set high [$die yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $centre_y && [$box yMax] > $low} {
      set low [$box yMax]
    }
    if {[$box yMin] >= $centre_y && [$box yMin] < $high} {
      set high [$box yMin]
    }
  }
  foreach fence $fences {
    lassign $fence name patterns width
    set members [engine_cells $block $patterns]
    if {[llength $members] == 0} {
      flow_fail "fence $name: no cells match $patterns"
    }
    set half [expr {round($width * $dbu / 2)}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {$centre_x - $half}] $low [expr {$centre_x + $half}] $high
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $members {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "fence %s: %d cells, %.0f um2, %.0f x %.0f um" $name [llength $members] $area \
      $width [expr {double($high - $low) / $dbu}]]
  }
}

proc remove_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
