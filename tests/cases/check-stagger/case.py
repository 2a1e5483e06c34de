# Five shift groups one delay cell apart, well short of the 3 ns separation
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import casegen  # noqa: E402

lane = {"case_lane": {"ports": [("clk", "I"), ("a", "I"), ("y", "O")], "cells": [
    ("tie", "sg13g2_tiehi", {"L_HI": "tie"}),
    casegen.flop("r0", "clk", "a", "y"),
]}}

delays, _ = casegen.chain("tap", "sg13g2_dlygate4sd3_1", "clk_shift", 4)
top_cells = [("tie", "sg13g2_tiehi", {"L_HI": "tie"}), casegen.flop("t0", "clk_shift", "d", "m0")] + delays
for lane_index in range(4):
    top_cells.append(("u_lane%d" % lane_index, "case_lane",
                      {"clk": "tap_%d" % lane_index, "a": "m%d" % lane_index, "y": "m%d" % (lane_index + 1)}))
top_cells.append(casegen.flop("t1", "clk_shift", "m4", "q"))
top = {"case_top": {"ports": [("clk_shift", "I"), ("d", "I"), ("q", "O")], "cells": top_cells}}

casegen.write(sys.argv[1], lane, top, "case_lane", "case_top")
