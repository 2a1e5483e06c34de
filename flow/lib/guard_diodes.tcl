# Guard diodes at the edges of hardened blocks.
#
# check_antennas sees a block's pins but neither the metal nor the gates
# inside it, and the kit's antenna rule counts a driver or diode only from
# the metal that joins it. So a net into a block can break the rule on the
# metal and gates inside the block, and a net out of a block can break it on
# the gates it drives here, where no report of this level shows either. An
# SRAM's own wire takes up to 41% of the limit. Each such net gets a diode of
# its own at each end, before the antenna repair, rather than after a report:
# a new route moves the faults to other nets.
#   - each signal input of a block (an SRAM, or the lane at the top): a diode
#     just outside the block's edge, beside the pin
#   - each gate that an output of a block drives: a diode beside the gate
#   - with guard_input_ports (a level that is itself hardened): a diode
#     beside each input port and beside each gate that the port drives
# The diodes are placed where they belong and legalized by the caller.

proc guard_diode_site {x y} {
  # lower left corner of a diode centred on (x, y), in database units
  global guard_diode_master
  return [list [expr {$x - [$guard_diode_master getWidth] / 2}] [expr {$y - [$guard_diode_master getHeight] / 2}]]
}

proc guard_diode_add {net x y reason} {
  global guard_diode_master guard_diode_count guard_diode_seen guard_diode_reasons
  set key "[$net getName] $x $y"
  if {[info exists guard_diode_seen($key)]} {
    return
  }
  set guard_diode_seen($key) 1
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [guard_diode_site $x $y] lx ly
  set lx [expr {max([$die xMin], min($lx, [$die xMax] - [$guard_diode_master getWidth]))}]
  set ly [expr {max([$die yMin], min($ly, [$die yMax] - [$guard_diode_master getHeight]))}]
  set diode [odb::dbInst_create $block $guard_diode_master guard_diode_$guard_diode_count]
  $diode setLocation $lx $ly
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr guard_diode_count
  dict incr guard_diode_reasons $reason
}

proc guard_signal_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]}]
}

# a diode beside each standard cell gate of a net
proc guard_gates {net reason} {
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {![$sink isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    guard_diode_add $net [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $reason
  }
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

# clearance: how far outside a block's edge its input diodes go, and how far
# in from the level's edge its port diodes go, in microns
proc place_guard_diodes {master clearance port_clearance} {
  global guard_diode_master guard_diode_count guard_diode_seen guard_diode_reasons guard_input_ports
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set guard_diode_master [$db findMaster $master]
  if {$guard_diode_master eq "NULL" || $guard_diode_master eq ""} {
    flow_fail "guard diodes: no master $master"
  }
  set guard_diode_count 0
  array unset guard_diode_seen
  set guard_diode_reasons [dict create]
  set clearance [expr {round($clearance * $dbu)}]
  set port_clearance [expr {round($port_clearance * $dbu)}]

  set blocks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr blocks
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![guard_signal_net $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [guard_outside_point $inst $iterm $clearance] x y
        guard_diode_add $net $x $y "block inputs"
      } elseif {[$iterm isOutputSignal]} {
        guard_gates $net "gates driven by blocks"
      }
    }
  }

  if {[info exists guard_input_ports] && $guard_input_ports} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || ![guard_signal_net $net]} {
        continue
      }
      set pin_box [$bterm getBBox]
      # held inside the core, a clearance in from the pin
      set x [expr {max([$core xMin] + $port_clearance, min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - $port_clearance))}]
      set y [expr {max([$core yMin] + $port_clearance, min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $port_clearance))}]
      guard_diode_add $net $x $y "input ports"
      guard_gates $net "gates driven by input ports"
    }
  }
  if {$guard_diode_count == 0} {
    flow_fail "guard diodes: none placed ($blocks blocks)"
  }
  set summary {}
  dict for {reason count} $guard_diode_reasons {
    lappend summary "$count at $reason"
  }
  puts "guard diodes: $guard_diode_count placed, [join $summary {, }] ($blocks blocks)"
  return $guard_diode_count
}
