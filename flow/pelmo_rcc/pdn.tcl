# pelmo_rcc power grid: spine rails and TopMetal1, TopMetal2 over the whole die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel
# The spine's TopMetal1 straps sit half a pitch from the lanes' own, because straps
# that line up with a lane's pins are trimmed away and leave the spine rails unfed.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 75.6 -offset 57.8
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: the die's TopMetal2 straps pass over them and drop onto their
# TopMetal1 pins. Straps of their own, placed from each lane's mirrored origin,
# missed the east lanes' pins once the lane length changed.
define_pdn_grid -name lanes -macro -cells rcc_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
