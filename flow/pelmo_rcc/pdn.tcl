# pelmo_rcc power grid: TopMetal2 over the whole die, TopMetal1 beside and in line with the lanes' straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# lanes, and one of each column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set lanes {}
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [$inst getName]
    dict set columns [expr {[[$inst getBBox] xMin] < $centre ? "west" : "east"}] $inst
  }
}
if {[llength $lanes] != 4 || [dict size $columns] != 2} {
  flow_fail "pdn: expected four lanes in two columns, found $lanes"
}

# TopMetal1, from each column's lane straps in die coordinates. The lane has
# pairs every 45.36 um up to its corridor and wider-spaced pairs over it; a
# pair belongs to the corridor when no other pair stands within 60 um.
dict for {column lane} $columns {
  set straps {}
  foreach iterm [$lane getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "TopMetal1"} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] $type]
      }
    }
  }
  set pairs {}
  foreach {first second} [lsort -real -index 0 $straps] {
    lappend pairs [list {*}$first {*}$second]
  }
  set dense {}
  set corridor {}
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    set nearest 1e9
    foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$other >= 0 && $other < [llength $pairs]} {
        set nearest [expr {min($nearest, abs([lindex $pairs $other 0] - [lindex $pairs $index 0]))}]
      }
    }
    if {$nearest > 60.0} {
      lappend corridor [lindex $pairs $index]
    } else {
      lappend dense [lindex $pairs $index]
    }
  }
  if {[llength $dense] < 3 || [llength $corridor] < 2} {
    flow_fail "pdn: [$lane getName] has [llength $dense] dense and [llength $corridor] corridor strap pairs"
  }

  # Over the corridor the top's straps lie on the lane's own, so pdngen keeps
  # only their part in the spine, and the stream and result nets keep the
  # corridor's tracks down to the spine.
  lassign [lindex $corridor 0] low high type second_low
  add_pdn_stripe -grid top -layer TopMetal1 -width [expr {$high - $low}] -spacing [expr {$second_low - $high}] \
    -pitch [expr {[lindex $corridor 1 0] - $low}] -offset [expr {($low + $high) / 2}] \
    -number_of_straps [llength $corridor] -starts_with [expr {$type eq "POWER" ? "POWER" : "GROUND"}]

  # In each gap of the dense run a 6 um pair runs the die's height. It carries
  # current north to south beside the lane's straps and joins them to the
  # spine across the lane edge, where the lane's own straps end.
  set gap_low [lindex $dense 0 4]
  set gap_high [lindex $dense 1 0]
  if {$gap_high - $gap_low < 25.0} {
    flow_fail "pdn: [$lane getName] leaves [expr {$gap_high - $gap_low}] um between its strap pairs, too little for a pair of the top's"
  }
  add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -spacing 3.0 -pitch [expr {[lindex $dense 1 0] - [lindex $dense 0 0]}] \
    -offset [expr {round((($gap_low + $gap_high) / 2 - 4.5) / 0.01) * 0.01}] -number_of_straps [expr {[llength $dense] - 1}]
}

# TopMetal2: 30 um straps at 62% cover. Eleven half pitches span the spine,
# so a strap of one rail lies across the southern lane edge and one of the
# other rail across the northern edge, and each joins the lanes' straps to the
# spine's there.
set spine_low 1e9
set spine_high 0
foreach name $lanes {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] > 0} {
    set spine_high [expr {[$box yMin] / double($dbu)}]
  } else {
    set spine_low [expr {min($spine_low, [$box yMax] / double($dbu))}]
  }
}
set half_pitch [expr {round(($spine_high - $spine_low) / 11 / 0.01) * 0.01}]
set first_strap [expr {round(($spine_low - floor(($spine_low - 19.0) / $half_pitch) * $half_pitch) / 0.01) * 0.01}]
add_pdn_stripe -grid top -layer TopMetal2 -width 30.0 -spacing [expr {round(($half_pitch - 30.0) / 0.01) * 0.01}] \
  -pitch [expr {round(2 * $half_pitch / 0.01) * 0.01}] -offset $first_strap -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: the die's TopMetal2 straps pass over them and drop onto their TopMetal1 pins
define_pdn_grid -name lanes -macro -instances $lanes -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
