# Two staggered lanes whose scan flop takes its SCD, and whose plain flop its D, from a top register: crossings that the shift SDC cuts
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import casegen  # noqa: E402

folder = sys.argv[1]

lane_cells = [
    ("tie", "sg13g2_tiehi", {"L_HI": "tie"}),
    ("r0", "sg13g2_sdfrbpq_1", {"CLK": "clk", "D": "a", "SCD": "s", "SCE": "tie", "RESET_B": "tie", "Q": "n0"}),
    casegen.flop("r1", "clk", "n0", "y"),
    ("spare", "sg13g2_inv_1", {"A": "a", "Y": "spare_out"}),
    casegen.flop("r2", "clk", "b", "z"),
]
lane = {"case_lane": {"ports": [("clk", "I"), ("a", "I"), ("b", "I"), ("s", "I"), ("y", "O"), ("z", "O")],
                      "cells": lane_cells}}

taps, _ = casegen.chain("tap", "sg13g2_dlygate4sd3_1", "clk_shift", 2)
top_cells = [("tie", "sg13g2_tiehi", {"L_HI": "tie"}), casegen.flop("t0", "clk_shift", "d", "m0")] + taps
top_cells += [
    ("u_lane0", "case_lane", {"clk": "tap_0", "a": "m0", "b": "m0", "s": "m0", "y": "l0", "z": "z0"}),
    ("u_lane1", "case_lane", {"clk": "tap_1", "a": "d", "b": "d", "s": "d", "y": "l1", "z": "z1"}),
    casegen.flop("t1", "clk_shift", "l0", "q0"),
    casegen.flop("t2", "clk_shift", "l1", "q1"),
]
top = {"case_top": {"ports": [("clk_shift", "I"), ("d", "I"), ("q0", "O"), ("q1", "O")], "cells": top_cells}}

casegen.write(folder, lane, top, "case_lane", "case_top")


def drop_nets(path, nets, out):
    """The SPEF without the named nets."""
    blocks = open(path).read().split("*D_NET ")
    kept = [blocks[0]] + [block for block in blocks[1:] if block.split()[0] not in nets]
    with open(out, "w") as handle:
        handle.write("*D_NET ".join(kept))


# The spare inverter drives nothing, so its net may go unannotated. Without n0
# the lane has a loaded net without parasitics.
for corner in ("slow", "fast"):
    lane_spef = os.path.join(folder, "lane_%s.spef" % corner)
    drop_nets(lane_spef, {"n0", "spare_out"}, os.path.join(folder, "lane_unannotated_%s.spef" % corner))
    drop_nets(lane_spef, {"spare_out"}, lane_spef)

# the lane's timing views, one corner a session as the flow writes them
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
cells = {"slow": "sg13g2_stdcell_slow_1p08V_125C", "fast": "sg13g2_stdcell_fast_1p32V_m40C"}
for corner, cell_lib in cells.items():
    script = os.path.join(folder, "view_%s.tcl" % corner)
    with open(script, "w") as handle:
        handle.write("\n".join([
            "read_liberty %s" % os.path.join(platform, "lib", cell_lib + ".lib"),
            "read_verilog %s" % os.path.join(folder, "lane.v"),
            "link_design case_lane",
            "create_clock -name clk -period 20.0 [get_ports clk]",
            "read_spef %s" % os.path.join(folder, "lane_%s.spef" % corner),
            "write_timing_model -library_name case_lane_%s %s" % (corner, os.path.join(folder, "lane_%s.lib" % corner)),
            "",
        ]))
    subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], check=True)
