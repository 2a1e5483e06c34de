source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
load_design $build_dir/2_1_floorplan.odb

source $::env(FLOW_DIR)/$::env(BLOCK)/pdn.tcl
pdngen
connect_supplies

# Rails that end on the die edge come out as pin shapes too: keep only the strap layer.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# Where the level is fed at taps, the taps alone are its supply pins. Each
# must lie on a strap of its own net on the tap layer.
if {[info exists supply_tap_table]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $supply_tap_table]
  set taps {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "net,*" $line]} {
      continue
    }
    lappend taps [split $line ,]
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  foreach tap $taps {
    lassign $tap net_name layer_name x y
    set net [$block findNet $net_name]
    set layer [[$block getDataBase] getTech]
    set layer [$layer findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      flow_fail "tap $net_name at $x $y lies on no $layer_name strap of its net"
    }
    set half [expr {round($tap_length * $dbu / 2)}]
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
    $pin setPlacementStatus FIRM
  }
  puts "pdn: [llength $taps] supply taps from $supply_tap_table"
}

check_supplies
write_stage 2_floorplan
