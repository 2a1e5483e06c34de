# rcc_lane pins: the south edge at the east (root) end, in bus order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_length [expr {double([[$block getDieArea] xMax]) / $dbu}]

# The top's logic sits at the middle of its spine, which the lanes' root ends
# face, and every lane net runs in that spine. With the pins spread along the
# whole edge (r19), the top's global route carried each of them up to 3.7 mm
# along the spine and overflowed (r21: 192,028 gcells, Metal3 100.6%). So the
# pins are gathered at the root end, one every 1.44 um (three tracks), which
# keeps clear of the 0.5 um a pin that overflowed the lane's own route at the
# edge. The pin placer put them next to their cells and piled them up at the
# west end of such a range (18,293 gcells over capacity in the lane), so they
# are placed here by hand in a fixed order: the table and sample buses nearest
# the root, where the table banks and the top's refit engine are, then the
# configuration and the streams, then the seam buses, and the test and reset
# pins last.
set pin_order {
  tbl_rdata tbl_wdata tbl_addr tbl_bank tbl_en tbl_write tbl_valid
  smp_data smp_valid smp_ready
  cfg_data cfg_addr cfg_valid
  ref_data ref_valid ref_sof ref_ready
  cam_data cam_valid cam_ready
  res_data res_valid res_ready
  sum_data sum_valid sum_ready
  seam_lo_in_data seam_lo_in_valid seam_lo_out_data seam_lo_out_valid
  seam_hi_in_data seam_hi_in_valid seam_hi_out_data seam_hi_out_valid
  scan_in scan_out scan_en test_mode rst_n
}
set pin_pitch 1.44
set pin_east [expr {$lane_length - 20}]
set clock_x [expr {$lane_length - 200}]

# Each bus keeps its bit order; a port that the list misses stops the flow.
set buses [dict create]
set placed_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  set base [regsub {\[[0-9]+\]$} $name {}]
  set bit 0
  regexp {\[([0-9]+)\]$} $name -> bit
  dict lappend buses $base [list $bit $name]
}
set signal_pins {}
foreach base $pin_order {
  if {![dict exists $buses $base]} {
    flow_fail "lane pins: no port $base"
  }
  foreach pair [lsort -integer -index 0 [dict get $buses $base]] {
    lappend signal_pins [lindex $pair 1]
  }
  dict unset buses $base
}
if {[dict size $buses] > 0} {
  flow_fail "lane pins: ports not in the pin order: [dict keys $buses]"
}

# Each TopMetal1 strap drops a via stack to the Metal1 rails, and a Metal2 pin
# under one shorted to the supply (47 pins in r14, when a rail ran along the
# south edge), so the pins keep 1 um clear of every stack. The stacks are
# narrower than the wide straps (seven via columns), and the pins may stand
# under the rest of a strap.
set exclusions {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      lappend exclusions [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box xMax]) / $dbu + 1.0}]]
    }
  }
}
set exclusions [concat {*}[lsort -unique $exclusions]]

# The floorplan places the pins before the grid exists, and global placement
# places them again once it does.
set grid_built [expr {[llength $exclusions] > 0}]
if {!$grid_built && [$block findNet VDD] ne "NULL" && [llength [[$block findNet VDD] getSWires]] > 0} {
  flow_fail "lane pins: no via stack to Metal1 found to keep the pins clear of"
}

proc lane_pin_free {x exclusions} {
  foreach {low high} $exclusions {
    if {$x > $low && $x < $high} {
      return 0
    }
  }
  return 1
}

# slots from the east end westwards on the 0.48 um track grid, Metal2 and the
# vertical pin layer in turn; the clock takes the vertical layer's slot nearest
# clock_x
set x [expr {floor($pin_east / 0.48) * 0.48}]
set index 0
set clock_placed 0
foreach name $signal_pins {
  while {![lane_pin_free $x $exclusions]} {
    set x [expr {$x - 0.48}]
  }
  set layer [expr {$index % 2 ? $pin_layer_vertical : "Metal2"}]
  if {!$clock_placed && $x <= $clock_x} {
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list $x 0.36] -pin_size {0.2 0.72}
    set clock_placed 1
    set x [expr {$x - $pin_pitch}]
    while {![lane_pin_free $x $exclusions]} {
      set x [expr {$x - 0.48}]
    }
  }
  place_pin -pin_name $name -layer $layer -location [list $x 0.36] -pin_size {0.2 0.72}
  set x [expr {$x - $pin_pitch}]
  incr index
}
if {!$clock_placed} {
  flow_fail "lane pins: the signal pins ended east of the clock slot"
}
puts [format "lane: %d pins on the south edge from x %.2f to %.2f, clock at the slot nearest %.0f" \
  [expr {[llength $signal_pins] + 1}] [expr {$x + $pin_pitch}] $pin_east $clock_x]
