include = "signoff/rcc_lane.limits.toml"
design = "designs/rcc_lane.json"
# Every tool's time-out times three: the DRC item's run of the kit's extra
# rules on the lane's GDS takes over the default 180 minutes.
patience = 3

[files]
synth = "build/rcc_lane/1_synth.v"
odb = "build/rcc_lane/6_final.odb"
gds = "build/rcc_lane/6_final.gds"

[timing]
max_fanout = 8
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/rcc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcc_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rcc_lane_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Port budgets of the lane, derived from the top's use in doc/constraints.rst
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ref_valid", "ref_sof", "ref_data", "cam_valid", "cam_data", "res_ready", "sum_ready", "smp_ready",
        "seam_lo_in_valid", "seam_lo_in_data", "seam_hi_in_valid", "seam_hi_in_data",
        "tbl_valid", "tbl_write", "tbl_en", "tbl_bank", "tbl_addr", "tbl_wdata",
        "cfg_valid", "cfg_addr", "cfg_data", "scan_in"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ref_ready", "cam_ready", "res_valid", "res_data", "sum_valid", "sum_data", "smp_valid", "smp_data",
        "seam_lo_out_valid", "seam_lo_out_data", "seam_hi_out_valid", "seam_hi_out_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["tbl_rdata"]
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flops and chains come in at the floorplan, so equivalence compares the
# functional mode only.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the two chains after global placement"

[power]
workload = "test=workload"
