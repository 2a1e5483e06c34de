include = "signoff/pelmo_rcc.limits.toml"
design = "design.json"
patience = 4

# The lane's timing views; an early run may point this at views of its own.
[vars]
lane_views = "build/rcc_lane"

[files]
synth = "build/pelmo_rcc/1_synth.v"
odb = "build/pelmo_rcc/6_final.odb"
gds = "build/pelmo_rcc/6_final.gds"

[timing]
max_fanout = 8
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/pelmo_rcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pelmo_rcc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pelmo_rcc_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "rcc_lane"
lef = "build/rcc_lane/rcc_lane.lef"
gds = "build/rcc_lane/6_final.gds"
lib = { slow = "$lane_views/rcc_lane_slow.lib", typical = "$lane_views/rcc_lane_typ.lib", fast = "$lane_views/rcc_lane_fast.lib" }
model = ["rtl/rcc_lane.sv"]

# Port budgets that the specification leaves to the design
[[timing.port]]
name = ["ref_ready", "cam_ready"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["res_ready", "sum_ready"]
modes = ["func"]
input_ns = [0.0, 5.0]

# scan_out is cut by a false path in func once the chains are stitched, and
# until then its delay is held to the one that the SDC states.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Crossings in functional mode. In the test modes every flop runs on clk_shift.
[[crossing]]
scheme = "synchroniser"
from = ["rst_pixel_n"]
to = ["u_ahb_slave.u_rst_pixel_sync.stage[0]"]
modes = ["func"]
reason = "the pixel reset pin as a level in clk_fabric; its output clears the AHB slave's clean flop synchronously, so that a fall next to a clk_fabric edge reaches no other flop of the slave and cannot split its decisions"

[[crossing]]
scheme = "synchroniser"
from = ["rst_pixel_n"]
modes = ["func"]
reason = "the pixel reset is synchronized for assertion and release by u_pixel_reset.u_sync"

# The AHB slave's address-phase capture is cleared by the fabric reset pin
# itself (rcc_ahb_slave, "Address phase during the reset release"). Found by
# the whole run on the final netlist (r23); this entry comes before the reset
# entry so that it keeps only the synchronizer chain.
[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_ahb_slave.early", "u_ahb_slave.early_held"]
modes = ["func"]
reason = "early and early_held are cleared by the rst_fabric_n pin; at its release their input is low, since the bus master is held by the same pin and starts no transfer before the second clk_fabric edge after it rises"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
modes = ["func"]
reason = "the fabric reset clears u_fabric_reset.u_sync directly and is released through it; it also clears the AHB slave's address-phase capture (early, early_held) directly, whose input stays low until the second clk_fabric edge after release because the bus master is held by the same pin"

[[crossing]]
scheme = "other"
from = ["rst_pixel_n", "rst_fabric_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses both reset synchronizers, and the tester drives the resets as inputs timed against clk_shift"

[[crossing]]
scheme = "synchroniser"
from = ["req"]
modes = ["func"]
reason = "AHB request into the pixel domain through u_register_file.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_table", "held_index", "held_wdata"]
modes = ["func"]
reason = "command held by the AHB slave from before req rises until ack is seen, and read in the pixel domain only after u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pixel_ack", "pixel_busy"]
modes = ["func"]
reason = "acknowledge and busy of the four-phase handshake into the fabric domain through u_ack_sync and u_busy_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pixel_up"]
modes = ["func"]
reason = "pixel domain out of reset, into the fabric domain through u_up_sync, so that accesses during the pixel reset end with ERROR"

[[crossing]]
scheme = "qualified"
from = ["pixel_rdata"]
modes = ["func"]
reason = "read data held by the register file while ack is high, and taken by the AHB slave only after u_ack_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top chains 8 and 9 after global placement"

# The AHB-Lite port ignores hburst and hprot, as the interface specification states.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "bursts are served as single accesses and protection is not checked"

# htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; found by the whole
# run on the final netlist (r23), where synthesis has removed the unread bit.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, and BUSY like IDLE, so only htrans[1] is read"

[power]
workload = "test=workload"
# The six TopMetal2 taps of each rail, as flow/pelmo_rcc/taps.csv places them
sources.VDD = [["TopMetal2", 1341, 1991.74], ["TopMetal2", 4024, 1991.74], ["TopMetal2", 6706, 1991.74],
               ["TopMetal2", 1341, 67.34], ["TopMetal2", 4024, 67.34], ["TopMetal2", 6706, 67.34]]
sources.VSS = [["TopMetal2", 1341, 1943.63], ["TopMetal2", 4024, 1943.63], ["TopMetal2", 6706, 1943.63],
               ["TopMetal2", 1341, 19.23], ["TopMetal2", 4024, 19.23], ["TopMetal2", 6706, 19.23]]

# The kit's main rules run on the whole die, the lanes included. The extra
# rules are left out here as a release of over 10,000 cells leaves them out:
# on the lane they took 39 of its 40 minutes of DRC (r27), and the top holds
# four copies of that lane. The lane's own run checks them on the same lane
# GDS; the top's own wiring and cells are not checked against them.
[decks]
extra_rules = false
