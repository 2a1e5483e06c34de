r14: first whole sign-off of the lane
=====================================

Run r14 is ``signoff run signoff/rcc_lane.toml -j 6`` on the r13 database
(routed in five rounds, empty ECO, metal fill, OpenRCX), with the GDS that the
corrected stream script wrote from it (commit b4b3929), from a copy of commit
4fce89a with the lane's pending rows taken out so that every item shows its
own result. It was the first run of every check on a routed lane, and it found
five causes that the flow's own reports did not show.

Results
-------

::

    PASS  structure    6 of 6        PASS  equiv        6 of 6
    PASS  bench        4 of 4        PASS  coverage     3 of 3
    PASS  placement    3 of 3        PASS  parasitics   3 of 3
    PASS  corners     15 of 15       PASS  crossings    4 of 4
    PASS  grid         7 of 7        PASS  constrained 26 of 26
    PASS  exceptions   3 of 3        PASS  sdc         32 of 32
    PASS  macros      11 of 11       PASS  rtl          6 of 6
    FAIL  antenna      0 of 1        FAIL  electrical   1 of 28
    FAIL  slack       31 of 45       FAIL  clocks       3 of 15
    FAIL  routing      4 of 6        FAIL  lvs         10 of 11
    FAIL  gatesim      0 of 2        ERROR power, ir (workload fails on the netlist)
    FAIL  mutants      0 of 2

DRC took 59 minutes and found 15 Metal2 errors along the south edge, all at
the straps (6 of M2.a, minimum width, and 9 of M2.b, minimum space, at y 0.07
to 0.10 um); density was not checked. The record item failed because
``runs/signoff.csv`` had no row yet, since the run was made without
``--record``. Its figures line::

    setup_slack_ns=-6.2751 hold_slack_ns=-0.52576 timed_endpoints=37954
    cell_area_um2=9.7271e+05 wire_length_um=3.817e+06

Causes and fixes
----------------

No repair after global route. The flow repaired on placement estimates only,
so long nets kept their placed drivers. The electrical check found 1,166 pins
over the 1 ns slew limit at slow (worst 5.56 ns on the clock-gate enables of
``u_flatness``) and 70 over 300 fF, and setup missed by 6.28 ns at slow on
``rst_n`` into the ``u_flatness`` register file, 515 endpoints, TNS -617.7 ns::

    fail setup/func/slow_1p08V_125C: -6.2751 ns (at least 0), rst_n to
      u_compare.u_flatness.u_state.entries[1007]$_DFF_P_/D; 515 of 12311 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.50943 ns (at least 0),
      u_compare.u_flatness.u_state.entries[286]$_DFF_P_/Q to ...entries[22]$_DFF_P_/SCD

The global-route stage now repairs design rules with 20% margins, then setup
with a 0.2 ns margin and hold, on the global-route parasitics, with incremental
global route after each (commit 2e27551). The extracted capacitance of the
worst nets was about 60% above the global-route estimate, which the margins
only partly cover.

Pins under the straps. 47 shorts joined a supply to a signal pin on the south
edge, and LVS found VSS shorted to ``cfg_data[7]`` and ``seam_hi_in_data[79]``.
Each TopMetal1 strap drops a via stack to the Metal1 rail along the edge, and
the Metal2 pins had been placed under it, which also gave the 15 Metal2 DRC
errors. The pins now keep 1 um clear of the
98 straps (commit 5a7ef5f).

``scan_out`` in functional operation. The testbench fails when ``scan_out`` is
not 0 in functional operation, and stitching had tied the port straight to the
last flop, so the netlist simulation failed on every seed and the power and IR
items could not run::

    fail final/test=workload: BENCH FAIL scan_out is 005 in functional operation

Each chain now ends in an AND with ``test_mode`` (commit dc9c069).

Assertions before the first reset. On the synthesized netlist started from
random or all-ones state, ``single_ready`` in the summary merger fired at 5 ns,
before the synchronized reset had reached the lanes. The assertions now count
from the first reset (commit 0cd7304).

Mutants of the lane. The lane's own draw, tested through the top testbench,
caught 14 of 30 (46.7%, limit 85%) and 11 of 20 of the control draw (55%,
limit 70%). The survivors sit mostly in the refit sampling path (sampler,
candidates, locator, flatness take) and in the ``u_flatness`` state file. This
is a testbench gap, and work on it is open.

Open after r14
--------------

The clocks item failed on the gated register file of ``u_flatness``: 12 port
registers 0.86 ns later than the mean at slow (limit 0.5 ns) and clock slew of
532 ps at typical on their pins (limit 150 ps). Every register is a port
register here, since ``rst_n`` resets each one synchronously. Each gated entry
has a tree of eight ``sg13g2_buf_16`` leaves for 33 flops spread far apart. The
router's 7 Metal2 shorts at the east end of the south edge remain, as do 21
antenna nets over the ratio. These were not changed for the next run.
