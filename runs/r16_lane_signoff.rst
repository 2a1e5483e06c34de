r15 and r16: the lane rebuilt from its floorplan, and its whole sign-off
========================================================================

Runs r15 and r16 rebuild ``rcc_lane`` with the fixes from r14: repair on the
global-route parasitics (20% slew and capacitance margins, 0.2 ns setup
margin), pins 1 um clear of the TopMetal1 straps, ``scan_out`` through an AND
with ``test_mode``, and clock nets without the wider-spacing rule. r15 is the
routed lane before the ECO stage had any content, r16 the same database after
the ECO stage of commit 80d4dc0 (diodes on the routed database, then the
router on the changed nets). Both ran at 8 threads from ``make lane-gds``.
r16's sign-off is ``signoff run signoff/rcc_lane.toml -j 6 --record`` on
commit 80d4dc0 with the lane's pending rows taken out, and its figures are in
``runs/signoff.csv``.

Route
-----

The first global route with clock spacing rules ran 30 congestion rounds,
took the rule off one clock net and began again, eight times in 30 minutes,
and was stopped. Without the rule (commit a8dd268) it ended after its 30
rounds with 36 gcells over capacity, and repair on the route gave +0.21 ns
setup and +0.05 ns hold on its estimate (455 buffers for design rules, 290
hold cells, 0.2% area). Detailed route took 11 minutes and left 1 violation
and 19 antenna nets. The ECO stage then removed the filler, added diodes,
legalized them, put the filler back and let the router take up the changed
nets::

    eco: 19 antenna nets after detailed route
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 antenna nets after diodes and routing

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - r14 (r13 database)
     - r15 (before the ECO)
     - r16 (after the ECO)
   * - antenna
     - 21 nets
     - 19 nets
     - pass
   * - routing
     - 7 shorts, 47 pin shorts to VSS, 1 spacing
     - 1 Metal2 spacing
     - pass
   * - LVS
     - 3 shorts
     - pass
     - pass
   * - netlist simulation
     - fails (``scan_out``, assertion before reset)
     - pass
     - pass
   * - power, IR
     - could not run
     - pass
     - pass
   * - mutants
     - 14 of 30, control 11 of 20
     - not finished
     - 26 of 30, control 18 of 20 (pass)
   * - setup, slow
     - -6.28 ns, 515 endpoints
     - -3.17 ns, 404 endpoints
     - -3.16 ns, 402 endpoints, TNS -454.2 ns
   * - hold, fast
     - -0.51 ns
     - -0.074 ns
     - -0.074 ns, 48 endpoints
   * - slew over 1 ns, slow
     - 1,166 pins, worst 5.56 ns
     - 864 pins, worst 3.06 ns
     - 863 pins, worst 3.06 ns
   * - port skew, slow
     - 0.86 ns, 12 registers
     - 0.504 ns, 1 register
     - 0.504 ns, 1 register
   * - DRC
     - 15 Metal2 at the straps
     - not finished
     - clean (density not checked)

The items that passed in r16 are lock, design, placement, size, structure,
antenna, equiv, bench (5 of 5, with ``+test=lane_refit``), grid, crossings,
coverage, parasitics, corners, routing, LVS, netlist simulation, macros,
exceptions, constrained, sdc, power, IR, mutants and DRC (49 minutes). Electrical,
slack and clocks failed::

    SIGNOFF FAIL rcc_lane (not signed off): 25 passed; failed: slack, clocks,
      electrical; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: cell_area_um2=9.7929e+05 wire_length_um=3.8394e+06 power_mw=31.382
      setup_slack_ns=-3.1577 hold_slack_ns=-0.073669 timed_endpoints=37952

What is left
------------

Setup and slew. The worst path runs from ``u_compare.take_cmyk[8]`` to
``u_compare.u_candidates.place_mean[43]`` and arrives at 14.76 ns against
11.59 ns. It crosses several nets of 100 to 220 fF driven by size-1 cells with
slews of 1.1 to 1.5 ns. The repair on the route had judged these nets by the
global-route estimate, which the extraction exceeds by some 60% on the worst
nets. Commit 4b890cb widens the margins to 50% and 0.5 ns; its run is r19.

Clocks. One register of the ``u_flatness`` state file is 0.504 ns after the
mean at slow (limit 0.5 ns), and two of its clock pins see 395 ps of slew at
typical (limit 150 ps). Each gated entry of that file has its own tree behind
a ``sg13g2_slgcp_1``, the kit's only size of that cell.

Hold. 48 endpoints miss by up to 74 ps at fast, all on scan data pins next to
``sum_data``.

Checks of the project on r16, from ``scripts/sta_checks.py --levels rcc_lane``:
hold cells 645 (10,532.6 um², 1.13% of the cell area, limit 10%), port
register clocks within their limits in every mode and corner, and lane
utilization 54.43% against 52% +- 1 point (a miss: 979,288 um² of cells in the
routed lane against the floorplan's estimate of 925,290 um²).
