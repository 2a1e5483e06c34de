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
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins

# The top's shift current runs north to south on these straps as well, so
# they are dense up to the corridor at the root end, where the top's stream
# and result nets cross the lane between pairs every 75.6 um. The corridor's
# pairs are wide because the top lays its spine straps on them. Its last pair
# stands 2 um from the root end, so that those spine straps reach the channel.
set block [ord::get_db_block]
set lane_length [expr {double([[$block getCoreArea] xMax]) / [$block getDbUnitsPerMicron]}]
set corridor_start [expr {$lane_length - 27.5 - 12 * 75.6}]
set dense_pairs [expr {int(($corridor_start - 7.5 - 30.0 - 25.0) / 45.36) + 1}]
add_pdn_stripe -grid lane -layer TopMetal1 -width 8.0 -spacing 3.0 -pitch 45.36 -offset 10.0 -number_of_straps $dense_pairs

# The top's 145 stream pins stand on every other TopMetal1 track over the root
# ends of the two northern lanes, beside these pairs. They spread over 1,843 um
# across both lanes and the channel (1,141 um beside r34's 3 um pairs), inside
# the thirteen pairs of each lane (983 um).
add_pdn_stripe -grid lane -layer TopMetal1 -width 15.0 -spacing 3.0 -pitch 75.6 -offset $corridor_start

# Seven via columns under every strap, as under the 3 um straps, to leave
# Metal2 to Metal4 tracks under the wide ones.
add_pdn_connect -grid lane -layers {Metal1 TopMetal1} -max_columns 7

# SRAMs: their supply pins run upright on Metal4, so Metal5 crosses them
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
