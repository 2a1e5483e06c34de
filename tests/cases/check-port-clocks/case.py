# A lane whose input register sits behind six delay cells of clock while the rest clock at the pin
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import casegen  # noqa: E402

delays, late_clock = casegen.chain("late", "sg13g2_dlygate4sd3_1", "clk", 6)
cells = [("tie", "sg13g2_tiehi", {"L_HI": "tie"})] + delays
cells.append(casegen.flop("r0", late_clock, "a", "n0"))
for index in range(1, 5):
    cells.append(casegen.flop("r%d" % index, "clk", "n%d" % (index - 1), "n%d" % index if index < 4 else "y"))
lane = {"case_lane": {"ports": [("clk", "I"), ("a", "I"), ("y", "O")], "cells": cells}}

casegen.write(sys.argv[1], lane, {}, "case_lane", None)
