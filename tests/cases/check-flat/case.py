# Two lanes in a row and a slow top path behind them, at a period that no lane boundary path meets
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import casegen  # noqa: E402

lane_cells = [
    ("tie", "sg13g2_tiehi", {"L_HI": "tie"}),
    casegen.flop("r0", "clk", "a", "n0"),
]
inverters, last = casegen.chain("i", "sg13g2_inv_1", "n0", 4)
lane_cells += inverters
lane_cells.append(casegen.flop("r1", "clk", last, "y"))
lane = {"case_lane": {"ports": [("clk", "I"), ("a", "I"), ("y", "O")], "cells": lane_cells}}

top_cells = [
    ("tie", "sg13g2_tiehi", {"L_HI": "tie"}),
    casegen.flop("t0", "clk", "d", "m"),
    ("u_lane0", "case_lane", {"clk": "clk", "a": "m", "y": "l0"}),
    ("u_lane1", "case_lane", {"clk": "clk", "a": "l0", "y": "l1"}),
]
inverters, last = casegen.chain("j", "sg13g2_inv_1", "l1", 6)
top_cells += inverters
top_cells.append(casegen.flop("t1", "clk", last, "q"))
top = {"case_top": {"ports": [("clk", "I"), ("d", "I"), ("q", "O")], "cells": top_cells}}

casegen.write(sys.argv[1], lane, top, "case_lane", "case_top")
