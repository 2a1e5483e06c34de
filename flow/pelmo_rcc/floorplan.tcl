# pelmo_rcc floorplan: four lanes around a full-width spine, 4:1 outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc micron {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# outline from the lane: two lanes and a channel wide, a quarter of that high
set lanes {}
foreach {name orientation} $lane_orientations {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    flow_fail "lane $name not found"
  }
  lappend lanes $inst $orientation
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_length [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

set die_width [expr {floor((2 * $lane_length + $max_channel) / $site_width) * $site_width}]
set channel [expr {$die_width - 2 * $lane_length}]
set die_height [expr {round($die_width / $outline_ratio / (2 * $row_height)) * 2 * $row_height}]
set spine_height [expr {$die_height - 2 * $lane_height}]

puts [format "top: lane %.2f x %.2f um" $lane_length $lane_height]
puts [format "top: die %.2f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "top: channel %.2f um, spine %.2f um" $channel $spine_height]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 takes 1.64 um wires at 1.64 um spacing, so the platform's 2.28 um
# pitch puts two wires on neighbouring tracks in violation: the north and south
# pins stood on every such track in r27, and its detailed route left 8,951
# TopMetal1 shorts and 2,609 spacing faults over the lanes. The top's tracks
# take the rule's own pitch, 3.28 um, so that every track can carry a wire.
set top_metal1_width 1.64
set top_metal1_spacing 1.64
set top_metal1_pitch [expr {$top_metal1_width + $top_metal1_spacing}]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch $top_metal1_pitch -y_offset 1.64 -y_pitch $top_metal1_pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# lanes: root ends to the centre, ports to the spine
set east_x [expr {$lane_length + $channel}]
set north_y [expr {$die_height - $lane_height}]
set corners [dict create R0 [list 0 $north_y] MY [list $east_x $north_y] MX [list 0 0] R180 [list $east_x 0]]
foreach {inst orientation} $lanes {
  lassign [dict get $corners $orientation] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "top: %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

# the lanes' Metal5, as obstructions of the top (setup.tcl, route_view_drop_layers)
block_obstructions rcc_lane

# The channel between west and east lanes carries wires only, so its rows go too.
# The spine's outermost rows go as well: their VSS rail lay on the lanes' edge,
# inside the lane abstract's Metal1 obstruction, so the grid put no via on it
# but in the channel, and cells at the spine's west end saw 50.6% VSS drop
# (r24); sign-off's LVS also counts a top wire touching the lane's own edge
# rail as a fault. With a halo of one micron the spine's rows start one row
# away from each lane.
cut_rows -halo_width_x [expr {$channel / 2 + 0.5}] -halo_width_y 1.0
odb::dbBlockage_create $block [micron $lane_length] 0 [micron $east_x] [micron $die_height]

# shift stagger at the clock root, west end of the spine
set stagger {}
foreach inst [$block getInsts] {
  if {[string match $stagger_pattern [$inst getName]]} {
    lappend stagger $inst
  }
}
if {[llength $stagger] == 0} {
  flow_fail "no cells match $stagger_pattern"
}
set x [expr {round(20.0 / $site_width) * $site_width}]
set y [expr {$lane_height + round(($spine_height / 2) / $row_height) * $row_height}]
set row_end 80.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stagger] {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$x + $width > $row_end} {
    set x [expr {round(20.0 / $site_width) * $site_width}]
    set y [expr {$y + $row_height}]
  }
  set row_index [expr {round($y / $row_height)}]
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}
puts "top: [llength $stagger] stagger cells fixed at the west end of the spine"

# pins
# North and south pins use TopMetal1 over the lanes, between the lanes' straps.
set lane_straps {}
foreach {inst orientation} $lanes {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne $pin_layer_vertical} {
        continue
      }
      lappend lane_straps [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
  }
}
set strap_edges {}
foreach {low high} $lane_straps {
  lappend strap_edges [list $low $high]
}

set centre [expr {$die_width / 2}]
set north_pins {}
set south_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match ref_* $name] || [string match cam_* $name] || $name eq "clk_pixel"} {
    lappend north_pins $name
  } elseif {[string match res_* $name] || [string match sum_* $name]} {
    lappend south_pins $name
  } else {
    lappend west_pins $name
  }
}
# The pin placer finds no slots over a hardened block, so the stream and result
# pins are put on the TopMetal1 tracks between the lanes' straps by hand.
# A pin keeps the layer's spacing from a lane strap: its centre stands at least
# half a wire and one spacing from the strap's edge (r27 kept 1.0 um). Pins
# stand on every other track: the global router gives a 7.2 um gcell two
# TopMetal1 tracks, and with a pin on every track (r29) the nets of the third
# pin in a gcell turned sideways over the lanes at the die's edge, where no
# horizontal layer is free (846 of the overflow of r29's 7,446 lay in the
# lanes' outermost 60 um next to the pins).
set pin_track_step 2
# The global router counts TopMetal1 per gcell column (route_gcell), and a
# column that a strap covers for the most part has no track left, even where
# the pin itself keeps its spacing. A pin in such a column (three in r34, under
# the top's own straps) starts its net with a turn at the die's edge, and the
# router's congestion rounds then turned the other port nets sideways as well.
# So a pin's gcell column also stays clear of every lane strap.
proc place_on_tracks {pins y centre exclusions} {
  global pin_track_step route_gcell
  global top_metal1_width top_metal1_spacing top_metal1_pitch
  set track_offset 1.64
  set track_pitch $top_metal1_pitch
  set clearance [expr {$top_metal1_width / 2 + $top_metal1_spacing}]
  set slots {}
  set step 0
  while {[llength $slots] < [llength $pins]} {
    foreach direction {1 -1} {
      set x [expr {$track_offset + (round(($centre - $track_offset) / $track_pitch) + $direction * $step) * $track_pitch}]
      if {$direction == -1 && $step == 0} {
        continue
      }
      set free 1
      set column_low [expr {floor($x / $route_gcell) * $route_gcell}]
      set column_high [expr {$column_low + $route_gcell}]
      foreach {low high} $exclusions {
        if {$x > $low - $clearance && $x < $high + $clearance} {
          set free 0
        }
        if {$column_low < $high && $column_high > $low} {
          set free 0
        }
      }
      if {$free} {
        lappend slots $x
      }
    }
    incr step $pin_track_step
  }
  set slots [lsort -real [lrange $slots 0 [expr {[llength $pins] - 1}]]]
  foreach pin [lsort -dictionary $pins] x $slots {
    place_pin -pin_name $pin -layer TopMetal1 -location [list $x $y] -pin_size {1.64 3.28} -force_to_die_boundary
  }
  return [expr {[lindex $slots end] - [lindex $slots 0]}]
}

set strap_ranges {}
foreach edge [lsort -unique $strap_edges] {
  lappend strap_ranges {*}$edge
}
set north_span [place_on_tracks $north_pins $die_height $centre $strap_ranges]
set south_span [place_on_tracks $south_pins 0 $centre $strap_ranges]
puts [format "top: north pins span %.0f um, south pins %.0f um around the centre" $north_span $south_span]

set_io_pin_constraint -pin_names $west_pins -region left:[expr {$lane_height + 5}]-[expr {$die_height - $lane_height - 5}]
puts "top: [llength $north_pins] pins north, [llength $south_pins] south, [llength $west_pins] west"
place_pins -hor_layers "$pin_layer_horizontal Metal5" -ver_layers Metal4 -min_distance 0.96
