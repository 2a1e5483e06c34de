# Straight guides for the north and south port nets
# Over a lane the top has TopMetal1 alone, and the global router's congestion
# rounds step 90 to 100 of these nets sideways there, which the detailed
# router can only draw as TopMetal1 jogs across the lanes' straps (r37: 827
# of 832 router faults). Each pin's column holds a free track down to the
# spine (r36 port track study). So each net's guide becomes its pin's
# TopMetal1 column down to the spine's outermost gcell row, and in the spine
# the box around that row's gcell and the net's cell pins, on Metal2 and up,
# with Metal1 at each cell pin.
proc straighten_port_guides {blocks gcell_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [expr {round($gcell_um * $dbu)}]
  set die [$block getDieArea]
  set metal1 [$tech findLayer Metal1]
  set top_metal [$tech findLayer TopMetal1]
  set spine_layers {}
  foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend spine_layers [$tech findLayer $name]
  }

  # spine between the lanes
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
    if {[$box yMax] == [$die yMax]} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
  set first_row [expr {($spine_low + $gcell - 1) / $gcell}]
  set last_row [expr {$spine_high / $gcell - 1}]
  set last_die_row [expr {([$die yMax] - 1) / $gcell}]

  set nets 0
  set sideways 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin yMax] == [$die yMax]} {
      set edge_row $last_row
      set column_rows [list $last_row $last_die_row]
    } elseif {[$pin yMin] == [$die yMin]} {
      set edge_row $first_row
      set column_rows [list 0 $first_row]
    } else {
      continue
    }
    set net [$bterm getNet]
    set column [expr {(([$pin xMin] + [$pin xMax]) / 2) / $gcell}]

    # cell pins, which must all lie in the spine
    set columns [list $column]
    set rows [list $edge_row]
    set pin_cells {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set pin_column [expr {(([$box xMin] + [$box xMax]) / 2) / $gcell}]
      set pin_row [expr {(([$box yMin] + [$box yMax]) / 2) / $gcell}]
      if {$pin_row < $first_row || $pin_row > $last_row} {
        flow_fail "port guides: [$net getName] has a cell pin outside the spine"
      }
      lappend columns $pin_column
      lappend rows $pin_row
      lappend pin_cells [list $pin_column $pin_row]
    }

    # the router's guides
    set turned 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {([$box yMin] >= $spine_high || [$box yMax] <= $spine_low)
          && ([$box xMin] < $column * $gcell || [$box xMax] > ($column + 1) * $gcell)} {
        set turned 1
      }
      odb::dbGuide_destroy $guide
    }
    incr sideways $turned

    # the pin's column over the lane
    lassign $column_rows row_low row_high
    for {set row $row_low} {$row <= $row_high} {incr row} {
      odb::dbGuide_create $net $top_metal $top_metal [gcell_rect $column $row $column $row $gcell $die] 0
    }

    # the box in the spine
    set box [gcell_rect [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::min {*}$rows] \
      [tcl::mathfunc::max {*}$columns] [tcl::mathfunc::max {*}$rows] $gcell $die]
    foreach layer $spine_layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
    foreach cell $pin_cells {
      lassign $cell pin_column pin_row
      odb::dbGuide_create $net $metal1 $metal1 [gcell_rect $pin_column $pin_row $pin_column $pin_row $gcell $die] 0
    }
    incr nets
  }
  puts "port guides: $nets nets straight over the lanes, $sideways of them had stepped sideways there"
}

proc gcell_rect {column_low row_low column_high row_high gcell die} {
  return [odb::new_Rect [expr {$column_low * $gcell}] [expr {$row_low * $gcell}] \
    [expr {min(($column_high + 1) * $gcell, [$die xMax])}] [expr {min(($row_high + 1) * $gcell, [$die yMax])}]]
}
