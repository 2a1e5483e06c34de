# rcc_lane pins: signals along the south edge, the clock near the east (root) end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_length [expr {double([[$block getDieArea] xMax]) / $dbu}]

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend signal_pins [$bterm getName]
  }
}
# Signal pins may take the whole south edge, so that each lands next to the
# cells that use it. Held to the east end, the seam and table pins piled up at
# the west end of their range and overflowed global routing there.
set pin_west 20.0
set pin_east [expr {$lane_length - 20}]
set clock_x [expr {$lane_length - 200}]
puts [format "lane: %d pins on the south edge from x %.0f to %.0f" [expr {[llength $signal_pins] + 1}] $pin_west $pin_east]

# Each TopMetal1 strap drops a via stack to the Metal1 rail along the south
# edge, and a Metal2 pin under it shorted to the supply (47 pins in r14), so
# the pins keep 1 um clear of every strap.
set exclusions {}
set supplies [lmap name {VDD VSS} {$block findNet $name}]
foreach net $supplies {
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        set x0 [expr {double([$box xMin]) / $dbu - 1.0}]
        set x1 [expr {double([$box xMax]) / $dbu + 1.0}]
        lappend exclusions -exclude [format "bottom:%.2f-%.2f" $x0 $x1]
      }
    }
  }
}
# The floorplan places the pins before the grid exists, and global placement
# places them again once it does.
if {"NULL" ni $supplies && [llength $exclusions] == 0} {
  flow_fail "lane pins: no TopMetal1 strap found to keep the pins clear of"
}
puts "lane: pins kept clear of [expr {[llength $exclusions] / 2}] straps"

set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$clock_x - 10}]-[expr {$clock_x + 10}]
set_io_pin_constraint -pin_names $signal_pins -region bottom:$pin_west-$pin_east
place_pins -hor_layers $pin_layer_horizontal -ver_layers "Metal2 $pin_layer_vertical" -min_distance 0.96 \
  {*}$exclusions
