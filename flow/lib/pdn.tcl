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

check_supplies
write_stage 2_floorplan
