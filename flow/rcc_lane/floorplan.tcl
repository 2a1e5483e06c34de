# rcc_lane floorplan, master in R0: SRAM row along the north (outer) edge,
# logic strip below it, ports on the south (inner) edge at the east (root) end

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_pair 7.56

proc micron {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# SRAMs from east to west: table banks, u_bank0 nearest the root, then the line buffer
set sram_row {}
foreach pattern {*u_bank0* *u_bank1* *u_bank2* *u_line_buffer*} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one SRAM matching $pattern, found [llength $found]"
  }
  lappend sram_row [lindex $found 0]
}

# lane length from the SRAM row: a halo at both ends and two halos between neighbours
set row_width 0.0
set sram_area 0.0
foreach inst $sram_row {
  set master [$inst getMaster]
  set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
  set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lane_length [snap_up [expr {$row_width + 2 * [llength $sram_row] * $macro_halo}] $site_width]

# lane height from the cell area at the target utilization
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set final_area [expr {($cell_area + $scan_growth) * (1.0 + $final_area_growth)}]
set core_needed [expr {$final_area / $target_utilization + $sram_area}]

# Two lanes, the channel, the spine and the 4:1 outline tie length to height
# (2 L + channel = 4 (2 H + spine) with L H = core). A lane too tall for that
# is made longer, which leaves logic rows beyond the line buffer.
set outline_length [expr {(4 * $spine_height - $top_channel + sqrt(pow($top_channel - 4 * $spine_height, 2) + 64 * $core_needed)) / 4}]
if {$outline_length > $lane_length} {
  puts [format "lane: the 4:1 outline needs %.2f um, longer than the SRAM row's %.2f um" $outline_length $lane_length]
  set lane_length [snap_up $outline_length $site_width]
}
set lane_height [snap_up [expr {$core_needed / $lane_length}] $row_pair]
set free_area [expr {$lane_length * $lane_height - $sram_area}]

puts [format "lane: SRAM row %.2f um, lane length %.2f um" $row_width $lane_length]
puts [format "lane: cells %.0f um2, scan %.0f um2, growth %.0f%%, final estimate %.0f um2" \
  $cell_area $scan_growth [expr {100 * $final_area_growth}] $final_area]
puts [format "lane: height %.2f um (%d row pairs), core %.0f um2, SRAMs %.0f um2" \
  $lane_height [expr {round($lane_height / $row_pair)}] [expr {$lane_length * $lane_height}] $sram_area]
puts [format "lane: estimated utilization %.1f%%" [expr {100 * $final_area / $free_area}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $lane_length $lane_height] \
  -core_area [list 0 0 $lane_length $lane_height]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM row, flush with the north edge, pins down towards the logic
set x [expr {$lane_length - $macro_halo}]
foreach inst $sram_row {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {floor(($x - $width) / $site_width) * $site_width}]
  $inst setOrient R0
  $inst setOrigin [micron $x] [micron [expr {$lane_height - $height}]]
  $inst setPlacementStatus FIRM
  puts [format "lane: %s at x %.2f, %.2f wide" [$inst getName] $x $width]
  set x [expr {$x - 2 * $macro_halo}]
}

# no rows under the SRAMs, and a channel for their pins
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo

# The bottom row goes too. Its VSS rail lies on the south edge, where the grid
# put no via stack under the gathered pins (20 of 53 straps), so the output
# buffers there drew their current along 1.5 mm of Metal1 (r24: 2.83% VSS drop
# at the south-east corner), and the row under the pins held r24's one short.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# The gaps between the SRAMs are dead ends, so logic placed there could not be routed.
set row_bottom [expr {$lane_height - [[[lindex $sram_row 0] getMaster] getHeight] / double($dbu)}]
set edges [list $lane_length]
foreach inst $sram_row {
  set box [$inst getBBox]
  lappend edges [expr {double([$box xMax]) / $dbu}] [expr {double([$box xMin]) / $dbu}]
}
lappend edges 0.0
foreach {east west} $edges {
  if {$east - $west > 0.01} {
    odb::dbBlockage_create $block [micron $west] [micron $row_bottom] [micron $east] [micron $lane_height]
  }
}

# The band below the SRAM pins keeps half its room for the hold and delay cells
# that the SRAM inputs will need after the clock tree.
set band_top [expr {$row_bottom - $macro_pin_halo}]
set band_bottom [expr {$band_top - 25.0}]
set blockage [odb::dbBlockage_create $block 0 [micron $band_bottom] [micron $lane_length] [micron $band_top]]
$blockage setMaxDensity 50

# pins, placed again once the cells are
source $::env(FLOW_DIR)/rcc_lane/pins.tcl
