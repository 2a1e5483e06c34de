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

set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$clock_x - 10}]-[expr {$clock_x + 10}]
set_io_pin_constraint -pin_names $signal_pins -region bottom:$pin_west-$pin_east
place_pins -hor_layers $pin_layer_horizontal -ver_layers "Metal2 $pin_layer_vertical" -min_distance 0.96
