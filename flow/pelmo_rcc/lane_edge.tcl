# The lanes' pin band
#
# The lane's abstract leaves its pin layers (Metal2 and Metal4) open from the
# lane's edge up to one spacing above its pins (0.93 um), so that the top
# reaches each pin from outside. The lane's own router uses that band too: in
# r39 the lane's Metal2 and Metal4 ran at 0.32 to 0.52 um from its edge beside
# the pins, and the top's router, which saw no shape there, put its pin jogs
# at 0.11 to 0.31 um. Sign-off's DRC found 97 spacing faults of 0.01 um at the
# lanes' edges (M2.b 69, M4.b 28) and 29 fill spacing faults beside them.
#
# So the top closes the band with obstructions of its own on each pin layer,
# all but a column over each pin of that layer, widened by one spacing on
# each side (the spacing table's 0.24 um for wide shapes), so that the top's
# wire can come straight down onto the pin and nowhere else. The fill near
# blockages goes with them (remove_fill_near_blockages in finish.tcl), and the
# final database drops them again before it takes the lane's abstract.

set lane_edge_layers {Metal2 Metal4}
set lane_edge_spacing 0.24

# band rectangles of one instance, in the level's database units
proc lane_edge_rects {inst} {
  global lane_edge_layers lane_edge_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {round($lane_edge_spacing * $dbu)}]
  set rects {}
  foreach layer $lane_edge_layers {
    # the band ends where the abstract's obstruction on the layer begins
    set band_top ""
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer} {
        set y [$obstruction yMin]
        if {$band_top eq "" || $y < $band_top} {
          set band_top $y
        }
      }
    }
    if {$band_top eq "" || $band_top <= 0 || $band_top > 2 * $dbu} {
      flow_fail "lane edge: no obstruction of [$master getName] on $layer starts within 2 um of its edge"
    }
    set columns {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer} {
            continue
          }
          if {[$box yMin] >= $band_top} {
            flow_fail "lane edge: pin [$mterm getName] on $layer lies above the band"
          }
          lappend columns [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
        }
      }
    }
    if {[llength $columns] == 0} {
      flow_fail "lane edge: [$master getName] has no pin on $layer"
    }
    set x 0
    foreach column [lsort -integer -index 0 $columns] {
      lassign $column x0 x1
      if {$x0 > $x} {
        lappend rects [list $layer $x 0 $x0 $band_top]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $width} {
      lappend rects [list $layer $x 0 $width $band_top]
    }
  }
  # into the level's frame
  lassign [$inst getLocation] origin_x origin_y
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    flow_fail "lane edge: orientation $orientation of [$inst getName] not handled"
  }
  set placed {}
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$orientation in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orientation in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend placed [list $layer [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
      [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
  }
  return $placed
}

proc lane_edge_instances {} {
  global hardened_blocks
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach {name lef} $hardened_blocks {
      if {[[$inst getMaster] getName] eq $name} {
        lappend insts $inst
      }
    }
  }
  if {[llength $insts] == 0} {
    flow_fail "lane edge: no instance of a hardened block"
  }
  return $insts
}

proc lane_edge_obstructions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  foreach inst [lane_edge_instances] {
    foreach rect [lane_edge_rects $inst] {
      lassign $rect layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr count
    }
  }
  puts "lane edge: $count obstructions in the pin bands of the hardened blocks"
  return $count
}

# The same rectangles are taken out of the final database; each must be there.
proc lane_edge_remove {} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach inst [lane_edge_instances] {
    foreach rect [lane_edge_rects $inst] {
      dict set wanted $rect 1
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} {
      continue
    }
    set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      dict unset wanted $key
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {[dict size $wanted] > 0} {
    flow_fail "lane edge: [dict size $wanted] pin band obstructions missing from the database, first [lindex [dict keys $wanted] 0]"
  }
  puts "lane edge: $removed pin band obstructions removed"
}
