# rcc_lane: the lane partition, four copies in pelmo_rcc
kind = "block"
kit = "ihp-sg13g2"

# planned 18,000 cells; synthesis settings alone move the count by half
cells = 36000

# 2% per rail at 1.25 times the heavier workload is 1.6% at the measured one,
# shared as 0.6% inside the lane and 1.0% in the top
[limits]
ir_drop_pct = 0.6

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_pixel*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Outline at RTL freeze: 52% utilization of the area beside the SRAMs
# (r27: 1,000,727 um2 of cells, 1,056,448 um2 of SRAMs) needs 2,980,923 um2;
# rounded up
[[goal]]
figure = "die_area_um2"
max = 3000000
