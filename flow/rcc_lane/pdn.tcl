# rcc_lane power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps as the lane's pins

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# logic strip
# Pairs of 3 um TopMetal1 straps every 75.6 um leave some 28 tracks between them
# for the top's signals over the lane.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 crosses them
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
