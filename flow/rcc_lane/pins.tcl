# rcc_lane pins: the south edge, near the east (root) end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_length [expr {double([[$block getDieArea] xMax]) / $dbu}]

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend signal_pins [$bterm getName]
  }
}
set pin_count [expr {[llength $signal_pins] + 1}]
# About 1.5 um of edge a pin, so that the wires leaving the pins do not crowd
# the gcells along the edge. 0.5 um a pin overflowed global routing there.
set pin_span [expr {ceil(($pin_count * 1.5 + 40) / 10.0) * 10}]
set pin_east [expr {$lane_length - 20}]
set pin_west [expr {$pin_east - $pin_span}]
set pin_middle [expr {($pin_east + $pin_west) / 2}]
puts [format "lane: %d pins on the south edge from x %.0f to %.0f" $pin_count $pin_west $pin_east]

set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$pin_middle - 10}]-[expr {$pin_middle + 10}]
set_io_pin_constraint -pin_names $signal_pins -region bottom:$pin_west-$pin_east
place_pins -hor_layers $pin_layer_horizontal -ver_layers "Metal2 $pin_layer_vertical" -min_distance 0.96
