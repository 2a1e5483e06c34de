# pelmo_rcc: the top level with its four lanes
kind = "block"
kit = "ihp-sg13g2"

# planned 13,000 cells of the top's own; synthesis settings alone move the count by half
cells = 26000

# 2% per rail at 1.25 times the heavier workload is 1.6% at the measured one,
# shared as 1.0% in the top and 0.6% inside a lane
[limits]
ir_drop_pct = 1.0

# signals up to TopMetal1, TopMetal2 for power only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_pixel*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_fabric*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["ref_valid", "ref_data"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cam_valid", "cam_data"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["res_valid", "res_data", "sum_valid", "sum_data"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

# four pixels per CYCLES_PER_PIXEL cycles, at most 3: clk_pixel cycles per 1,000 pixels
# in the sustained workload's steady state, from 'FIGURE cycles_per_kpixel N'
[[goal]]
figure = "bench_cycles_per_kpixel"
max = 750

# Outline at RTL freeze: the lane at 52% utilization (r27: 1,000,727 um2 of
# cells and 1,056,448 um2 of SRAMs), two lanes and a 40 um channel wide, a
# 540 um spine, 4:1, gives 8,087.52 x 2,018.52 um (16.32 mm2); rounded up
[[goal]]
figure = "die_area_um2"
max = 16400000
