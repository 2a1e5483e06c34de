# Guard diodes at the edges of hardened blocks.
#
# check_antennas sees a block's pins but neither the metal nor the gates
# inside it, and the kit's antenna rule counts a driver or diode only from
# the metal that joins it. So a net into a block can break the rule on the
# metal and gates inside the block, and a net out of a block can break it on
# the gates it drives here, where no report of this level shows either. An
# SRAM's own wire takes up to 41% of the limit. Each such net gets a diode of
# its own at each end, before the antenna repair, rather than after a report:
# a new route moves the faults to other nets. The guarded places:
#   - each signal input of a block (an SRAM, or the lane at the top): a point
#     just outside the block's edge, beside the pin
#   - each gate that an output of a block drives: the gate's centre
#   - with guard_input_ports (a level that is itself hardened): each gate
#     that an input port drives, and the port itself, a little inside the
#     core, where its net drives no gate here
#
# A diode guards a place only while it stands beside it, on the same net.
# Placed at the place and left to the legalizer, 1,489 of r47's lane's 2,475
# diodes stood more than 30 um from every other pin of their nets, up to
# 204 um, and each drew its net's wire out to it (an SRAM output drove
# 249.7 fF). So each diode is put on the free site nearest its place, which
# is legal as it stands, and held there (LOCKED), so that no later
# legalization moves it. A repair that buffers a guarded net moves the
# guarded gate to another net; guard_diodes_mend, run after each repair,
# keeps each diode that still stands beside a place of its net, takes out the
# others and guards each place left bare. guard_diodes_check counts the
# places without a diode beside them and the diodes beside no place.
#
# The settings are written into the database at the first placement
# (property guard_diode_settings), so that later stages and the check read
# the same ones:
#   master        the diode cell
#   clearance     um outside a block's edge for a block input's place
#   port_clearance  um inside the core for an input port's place
#   input_ports   1 where the level's input ports are guarded
#   max_distance  um, Manhattan, from a diode's centre to its place

proc guard_settings_store {settings} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block guard_diode_settings]
  if {$property ne "NULL" && $property ne ""} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block guard_diode_settings $settings
}

proc guard_settings_load {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block guard_diode_settings]
  if {$property eq "NULL" || $property eq ""} {
    return {}
  }
  return [$property getValue]
}

proc guard_signal_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]}]
}

proc guard_is_diode {inst} {
  return [string match "guard_diode_*" [$inst getName]]
}

# the places of each standard cell gate of a net
proc guard_gate_places {net reason} {
  set places {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {![$sink isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set box [$inst getBBox]
    lappend places [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      $reason "[$inst getName]/[[$sink getMTerm] getName]" $inst]
  }
  return $places
}

# the point just outside the nearest edge of a block, beside one of its pins
proc guard_outside_point {inst iterm clearance} {
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $clearance}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $clearance}] $py] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $clearance}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $clearance}]]]
  set nearest [lindex [lsort -real -index 0 $distances] 0]
  return [lrange $nearest 1 2]
}

# Every place that needs a diode, as {net x y reason pin} in database units,
# one for each (net, point).
proc guard_places {settings} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round([dict get $settings clearance] * $dbu)}]
  set port_clearance [expr {round([dict get $settings port_clearance] * $dbu)}]
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![guard_signal_net $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [guard_outside_point $inst $iterm $clearance] x y
        lappend places [list $net $x $y "block inputs" "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$iterm isOutputSignal]} {
        lappend places {*}[guard_gate_places $net "gates driven by blocks"]
      }
    }
  }
  if {[dict get $settings input_ports]} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || ![guard_signal_net $net]} {
        continue
      }
      set pin_box [$bterm getBBox]
      set x [expr {max([$core xMin] + $port_clearance, min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - $port_clearance))}]
      set y [expr {max([$core yMin] + $port_clearance, min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $port_clearance))}]
      set gates [guard_gate_places $net "gates driven by input ports"]
      lappend places {*}$gates
      # The port itself needs a diode only where its net reaches no gate
      # here: a diode beside each gate is joined to the port's wire below
      # any layer the level above brings to the pin. In r48's first trial
      # the ports' own diodes, 1.44 um wide on a 1.44 um pin pitch, left no
      # room beside the port buffers in the port rows.
      if {[llength $gates] == 0} {
        lappend places [list $net $x $y "input ports" [$bterm getName]]
      }
    }
  }
  set unique {}
  set seen [dict create]
  foreach place $places {
    lassign $place net x y
    set key "[$net getId] $x $y"
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      lappend unique $place
    }
  }
  return $unique
}

# guard diodes by net id, as {inst x y} with the diode's centre
proc guard_diodes_by_net {} {
  set diodes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![guard_is_diode $inst]} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    set id [expr {$net eq "NULL" || $net eq "" ? -1 : [$net getId]}]
    set box [$inst getBBox]
    dict lappend diodes $id [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $diodes
}

# Each place is served by the nearest diode of its net that stands within the
# distance; one diode serves every place of its net within reach, so a port
# and the buffer beside it share one. Returns {served unserved spare}: served
# as {place diode distance}, unserved places, and the diodes that serve no
# place.
proc guard_match {places max_distance} {
  set diodes [guard_diodes_by_net]
  set used [dict create]
  set served {}
  set unserved {}
  foreach place $places {
    lassign $place net x y
    set best ""
    set best_distance ""
    if {[dict exists $diodes [$net getId]]} {
      foreach entry [dict get $diodes [$net getId]] {
        lassign $entry inst dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $max_distance && ($best eq "" || $distance < $best_distance)} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend unserved $place
    } else {
      dict set used [$best getId] 1
      lappend served [list $place $best $best_distance]
    }
  }
  set spare {}
  dict for {id entries} $diodes {
    foreach entry $entries {
      set inst [lindex $entry 0]
      if {![dict exists $used [$inst getId]]} {
        lappend spare $inst
      }
    }
  }
  return [list $served $unserved $spare]
}

# Three maps of sites, each for every row height a list of gaps {x0 x1}
# sorted by x0: "free" less every placed cell but filler, "fixed" less only
# what the legalizer cannot move (blocks, fixed, firm and locked cells, guard
# diodes) and the hard placement blockages, "hard" less the held cells too. The legalizer keeps cells out of a
# blockage with a density limit too (r47's lane: no cell in the band under
# the SRAM pins), so those count as hard unless the caller has taken them
# out. Global arrays guard_map(MAP,y), guard_row_orient(y)
# and guard_row_origin(y). The cells in held (a dict of instance ids) count
# as hard too: they are the guarded gates, which a diode placed over them
# would push away from their own diodes.
proc guard_site_map {held} {
  global guard_map guard_row_orient guard_site_width guard_row_height guard_row_list guard_row_origin
  array unset guard_map
  array unset guard_row_orient
  array unset guard_row_origin
  set block [ord::get_db_block]
  set segments [dict create]
  foreach row [$block getRows] {
    set site [$row getSite]
    set guard_site_width [$site getWidth]
    set guard_row_height [$site getHeight]
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend segments $y [list [$box xMin] [$box xMax]]
    set guard_row_orient($y) [$row getOrient]
    set guard_row_origin($y) [lindex [$row getOrigin] 0]
  }
  set boxes(free) {}
  set boxes(hard) {}
  set boxes(fixed) {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    lappend boxes(free) [$inst getBBox]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [guard_is_diode $inst]} {
      lappend boxes(hard) [$inst getBBox]
      lappend boxes(fixed) [$inst getBBox]
    } elseif {[dict exists $held [$inst getId]]} {
      lappend boxes(hard) [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      foreach map {free hard fixed} {
        lappend boxes($map) [$blockage getBBox]
      }
    }
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set guard_row_list $row_ys
  # rows stand on a pitch of one row height from the lowest
  set base [lindex $row_ys 0]
  foreach map {free hard fixed} {
    set taken [dict create]
    foreach box $boxes($map) {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set first [expr {$base + max(0, ($y0 - $base) / $guard_row_height - 1) * $guard_row_height}]
      for {set y $first} {$y < $y1} {incr y $guard_row_height} {
        if {$y + $guard_row_height > $y0 && [dict exists $segments $y]} {
          dict lappend taken $y [list $x0 $x1]
        }
      }
    }
    foreach y $row_ys {
      set busy {}
      if {[dict exists $taken $y]} {
        set busy [lsort -integer -index 0 [dict get $taken $y]]
      }
      set gaps {}
      foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
        lassign $segment start end
        set cursor $start
        foreach interval $busy {
          lassign $interval b0 b1
          if {$b1 <= $cursor} {
            continue
          }
          if {$b0 >= $end} {
            break
          }
          if {$b0 > $cursor} {
            lappend gaps [list $cursor $b0]
          }
          set cursor [expr {max($cursor, $b1)}]
        }
        if {$cursor < $end} {
          lappend gaps [list $cursor $end]
        }
      }
      set guard_map($map,$y) $gaps
    }
  }
  return [llength $row_ys]
}

# index of the last gap that starts at or before x, or 0
proc guard_gap_index {gaps x} {
  set low 0
  set high [expr {[llength $gaps] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $gaps $middle 0] <= $x} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# The best x for a cell of the given width in one row's gaps of a map,
# nearest to x (the cell's lower left corner), on the row's site grid; {}
# when none fits. The search starts at the gap at x and walks outward.
proc guard_row_best {map y x width} {
  global guard_map guard_site_width guard_row_origin
  set gaps $guard_map($map,$y)
  set origin $guard_row_origin($y)
  set count [llength $gaps]
  set low [guard_gap_index $gaps $x]
  set best {}
  set best_cost ""
  foreach direction {-1 1} {
    set index [expr {$direction < 0 ? $low : $low + 1}]
    while {$index >= 0 && $index < $count} {
      lassign [lindex $gaps $index] g0 g1
      set far [expr {$direction < 0 ? $x - $g1 : $g0 - $x}]
      if {$best_cost ne "" && $far > $best_cost} {
        break
      }
      set first [expr {$origin + (($g0 - $origin + $guard_site_width - 1) / $guard_site_width) * $guard_site_width}]
      set last [expr {$origin + (($g1 - $width - $origin) / $guard_site_width) * $guard_site_width}]
      if {$last >= $first} {
        set cx [expr {$origin + round(double($x - $origin) / $guard_site_width) * $guard_site_width}]
        set cx [expr {max($first, min($cx, $last))}]
        set cost [expr {abs($cx - $x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $cx
          set best_cost $cost
        }
      }
      incr index $direction
    }
  }
  return $best
}

# takes [x0, x1) out of a row's gaps in a map
proc guard_gaps_take {map y x0 x1} {
  global guard_map
  set gaps $guard_map($map,$y)
  set index [guard_gap_index $gaps $x0]
  set result [lrange $gaps 0 [expr {$index - 1}]]
  foreach gap [lrange $gaps $index end] {
    lassign $gap g0 g1
    if {$g1 <= $x0 || $g0 >= $x1} {
      lappend result $gap
      continue
    }
    if {$g0 < $x0} {
      lappend result [list $g0 $x0]
    }
    if {$g1 > $x1} {
      lappend result [list $x1 $g1]
    }
  }
  set guard_map($map,$y) $result
}

# The site nearest (x, y) in a map for a diode centred there, taken out of
# both maps: {lx ly orient distance}, or {} when no row within the search
# has room.
proc guard_take_site {map x y width height search} {
  global guard_row_orient guard_row_list
  set lx [expr {$x - $width / 2}]
  set ly [expr {$y - $height / 2}]
  set best {}
  set best_cost ""
  foreach row_y $guard_row_list {
    set dy [expr {abs($row_y - $ly)}]
    if {$dy > $search || ($best_cost ne "" && $dy > $best_cost)} {
      continue
    }
    set cx [guard_row_best $map $row_y $lx $width]
    if {$cx eq ""} {
      continue
    }
    set cost [expr {abs($cx - $lx) + $dy}]
    if {$cost <= $search && ($best_cost eq "" || $cost < $best_cost)} {
      set best [list $cx $row_y]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cx row_y
  foreach other {free hard fixed} {
    guard_gaps_take $other $row_y $cx [expr {$cx + $width}]
  }
  return [list $cx $row_y $guard_row_orient($row_y) $best_cost]
}

proc guard_next_index {} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^guard_diode_([0-9]+)$} [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  return $next
}

# Keeps each diode that stands beside a place of its net, takes out the
# others, and puts a diode on the free site nearest each place left bare,
# held there. Returns {kept added removed unplaced}.
proc guard_mend_round {} {
  global max_displacement
  if {![info exists max_displacement]} {
    set max_displacement {0 0}
  }
  set settings [guard_settings_load]
  if {$settings eq ""} {
    flow_fail "guard diodes: no guard_diode_settings in the database"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [dict get $settings master]]
  if {$master eq "NULL" || $master eq ""} {
    flow_fail "guard diodes: no master [dict get $settings master]"
  }
  set max_distance [expr {round([dict get $settings max_distance] * $dbu)}]
  set places [guard_places $settings]
  lassign [guard_match $places $max_distance] served unserved spare
  foreach inst $spare {
    odb::dbInst_destroy $inst
  }
  set held [dict create]
  foreach place $places {
    set inst [lindex $place 5]
    if {$inst ne ""} {
      dict set held [$inst getId] 1
    }
  }
  guard_site_map $held
  set width [$master getWidth]
  set height [$master getHeight]
  # The search reaches four times the distance, so that a place with no
  # room near it still gets a diode, which the check then counts.
  set search [expr {4 * $max_distance}]
  set index [guard_next_index]
  set added 0
  set forced 0
  set unplaced 0
  set reasons [dict create]
  set new_diodes [dict create]
  set shared 0
  foreach place $unserved {
    lassign $place net x y reason
    # a diode added for an earlier place of the net may reach this one
    set near 0
    if {[dict exists $new_diodes [$net getId]]} {
      foreach centre [dict get $new_diodes [$net getId]] {
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $max_distance} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      incr shared
      continue
    }
    # a free site within reach, else the nearest site that only movable
    # cells hold, which the legalizer then clears
    set site [guard_take_site free $x $y $width $height $max_distance]
    if {$site eq ""} {
      set site [guard_take_site hard $x $y $width $height $max_distance]
      if {$site ne ""} {
        incr forced
      }
    }
    # where guarded gates fill every site within reach, one of them moves
    # aside too, and the next round guards it where it lands
    if {$site eq ""} {
      set site [guard_take_site fixed $x $y $width $height $max_distance]
      if {$site ne ""} {
        incr forced
      }
    }
    if {$site eq ""} {
      set site [guard_take_site free $x $y $width $height $search]
    }
    if {$site eq ""} {
      incr unplaced
      continue
    }
    lassign $site lx ly orient
    set diode [odb::dbInst_create $block $master guard_diode_$index]
    incr index
    $diode setOrient $orient
    $diode setLocation $lx $ly
    $diode setPlacementStatus LOCKED
    [$diode findITerm A] connect $net
    dict lappend new_diodes [$net getId] [list [expr {$lx + $width / 2}] [expr {$ly + $height / 2}]]
    incr added
    dict incr reasons $reason
  }
  # every guard diode is held where it stands
  foreach entry $served {
    [lindex $entry 1] setPlacementStatus LOCKED
  }
  # The cells under the diodes placed over them move aside; the diodes hold.
  if {$forced > 0} {
    set places_before [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set places_before [$inst getId] [$inst getLocation]
      }
    }
    detailed_placement -max_displacement $max_displacement
    set moved 0
    foreach inst [$block getInsts] {
      if {[dict exists $places_before [$inst getId]] && [dict get $places_before [$inst getId]] ne [$inst getLocation]} {
        incr moved
      }
    }
    puts "guard diodes: $forced placed over movable cells, $moved cells moved aside"
  }
  set summary {}
  dict for {reason count} $reasons {
    lappend summary "$count at $reason"
  }
  puts "guard diodes: [llength $places] places, [llength $served] served by diodes kept, $added diodes added\
 ([join $summary {, }]), $shared places served by an added diode of another place, [llength $spare] taken out, $unplaced places with no free site within [format %.1f [expr {double($search) / $dbu}]] um"
  return [list [llength $served] $added [llength $spare] $unplaced $forced]
}

# Rounds of the above: the cells that a round's diodes move aside may leave
# their own diodes behind, so rounds follow while one places a diode over
# movable cells, ten at most. Returns the first round's {kept added
# removed unplaced} with the later rounds' additions and removals.
proc guard_diodes_mend {} {
  lassign [guard_mend_round] kept added removed unplaced forced
  set round 1
  while {$forced > 0 && $round < 10} {
    incr round
    lassign [guard_mend_round] more_kept more_added more_removed unplaced forced
    incr added $more_added
    incr removed $more_removed
  }
  puts "guard diodes: $round rounds, $added added, $removed taken out, $unplaced places without a site"
  return [list $kept $added $removed $unplaced]
}

# First placement: the settings go into the database, then the places are
# guarded.
proc place_guard_diodes {master clearance port_clearance input_ports max_distance} {
  guard_settings_store [dict create master $master clearance $clearance port_clearance $port_clearance \
    input_ports $input_ports max_distance $max_distance]
  lassign [guard_diodes_mend] kept added removed unplaced
  if {$added == 0 && $kept == 0} {
    flow_fail "guard diodes: none placed"
  }
  return $added
}

# Counts the places with no diode of their net within the distance and the
# guard diodes that stand beside no place of their net; writes each to the
# report and returns their sum. A database without settings fails.
proc guard_diodes_check {report} {
  set settings [guard_settings_load]
  if {$settings eq ""} {
    flow_fail "guard diode check: no guard_diode_settings in the database"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_distance [expr {round([dict get $settings max_distance] * $dbu)}]
  set places [guard_places $settings]
  lassign [guard_match $places $max_distance] served unserved spare
  set out [open $report w]
  puts $out "# guard diodes: settings $settings"
  set histogram [dict create]
  set worst 0
  foreach entry $served {
    set distance [lindex $entry 2]
    set worst [expr {max($worst, $distance)}]
    set bin [expr {$distance <= 5 * $dbu ? "0-5" : ($distance <= 10 * $dbu ? "5-10" : "10-[dict get $settings max_distance]")}]
    dict incr histogram $bin
  }
  foreach place $unserved {
    lassign $place net x y reason pin
    puts $out [format "UNGUARDED %s net %s at (%.2f, %.2f) um, %s" $pin [$net getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reason]
  }
  foreach inst $spare {
    set box [$inst getBBox]
    set net [[$inst findITerm A] getNet]
    set name [expr {$net eq "NULL" || $net eq "" ? "(none)" : [$net getName]}]
    puts $out [format "STRAY %s net %s at (%.2f, %.2f) um, beside no place of its net" [$inst getName] $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  set bins {}
  foreach bin {0-5 5-10} {
    lappend bins "$bin um: [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]"
  }
  set last "10-[dict get $settings max_distance]"
  lappend bins "$last um: [expr {[dict exists $histogram $last] ? [dict get $histogram $last] : 0}]"
  set line [format "guard diode check: %d places, %d guarded (%s; worst %.2f um), %d unguarded, %d stray diodes" \
    [llength $places] [llength $served] [join $bins {, }] [expr {double($worst) / $dbu}] [llength $unserved] [llength $spare]]
  puts $out $line
  close $out
  puts $line
  return [expr {[llength $unserved] + [llength $spare]}]
}
