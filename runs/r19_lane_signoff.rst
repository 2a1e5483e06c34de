r19: the lane rebuilt with wider repair margins, and its whole sign-off
======================================================================

Run r19 rebuilds ``rcc_lane`` from its floorplan with the repair on the global
route at 50% slew and capacitance margins and a 0.5 ns setup margin (commit
4b890cb), in place of 20% and 0.2 ns in r16. Everything else is r16's flow. It
ran at 8 threads. Global route with repair took about 90 minutes, detailed
route 34 minutes, and the ECO stage (diodes, then the router on the changed
nets) 6 minutes::

    eco: 0 antenna nets after diodes and routing

The whole sign-off is ``signoff run signoff/rcc_lane.toml -j 8 --record`` on
the r19 database at commit 6e1bcd9 (the lane's inputs are those of c014acc),
and took 45 minutes, 20 of them in DRC. Its figures are in
``runs/signoff.csv``.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - r16
     - r19
   * - setup, func, slow
     - -3.16 ns, 402 endpoints, TNS -454.2 ns
     - -2.20 ns, 289 endpoints, TNS -210.4 ns
   * - setup, shift and capture, slow
     - -1.27 ns (``rst_n`` into ``u_flatness``)
     - -0.80 ns, 22 endpoints (the same)
   * - hold, fast
     - -0.074 ns, 48 endpoints
     - -0.077 ns, 62 endpoints (``sum_data`` into scan data pins)
   * - slew over 1 ns, slow
     - 863 pins, worst 3.06 ns
     - 320 pins, worst 2.86 ns (scan enable of ``u_flatness`` entries)
   * - capacitance over 300 fF, slow
     - 43 pins, worst 462.8 fF
     - 15 pins, worst 421.4 fF
   * - fanout over 8
     - ``clkbuf_0_u_blur.seam_lo_clk``, 16
     - the same
   * - clock slew, typical
     - 395 ps on two pins
     - 406 ps on two pins of ``u_flatness``
   * - port skew
     - 0.504 ns, fail
     - pass
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - power, IR
     - 31.38 mW, pass
     - 31.43 mW, pass
   * - mutants
     - pass
     - pass

The sign-off's own lines::

    OPEN  electrical   1 of 28 items passed, 981 s
    OPEN  slack        36 of 45 items passed, 981 s
    OPEN  clocks       12 of 15 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 2678 s
    SIGNOFF OPEN rcc_lane (not signed off): 25 passed; open: slack, clocks, electrical

The worst setup path is physical, not logic depth::

    u_compare.u_flatness.state_ahead[5]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)  420.4 fF  slew 1.095  0.939
    _095942_/Y (sg13g2_nand2_1)                                          95.1 fF  slew 0.855  1.584
    _095974_/Y (sg13g2_nor2_2)                                          139.5 fF  slew 0.907  0.775
    fanout8169/X (sg13g2_buf_1)                                          83.2 fF  slew 0.533  0.699
    ...
    -2.1974   slack (VIOLATED)

so the wider margins took a third off the misses, and the rest is left on
small drivers of long nets, which the global-route estimate still judges too
light.

The project's checks on the r19 database (``scripts/sta_checks.py --levels
rcc_lane``): utilization 54.70% against 52% +- 1 point (984,120 um² of cells
over 2,855,612 less 1,056,448 um² of SRAMs), MISS; hold cells 1.12% of the
cell area, pass; port-register skew at most 0.439 ns at slow against 0.50,
pass.

Timing repair on the routed lane
--------------------------------

An ECO step was tried on a copy of the r19 route (run r22 in the table): the
routed database extracted with OpenRCX, then ``repair_design``,
``repair_timing`` for setup and hold on those parasitics, detailed placement,
the wires of every touched net removed, and the router on them. On its own
extraction the lane stood at -1.38 ns setup (TNS -72.56 ns) and -0.10 ns hold.
The repair resized 56 cells, added 5 buffers for 53 slew misses and 446 hold
buffers, and detailed placement then moved enough cells that 8,768 nets had to
be routed again. The router came down from 34,240 violations to 990 in nine
rounds and stalled there, so the run was stopped and the step did not enter the
flow. A later attempt should keep the cells in place (set LOCKED around
detailed placement, as the tool notes advise) so that only new and resized
cells move.

Not run: density in DRC (the command does not check it), and the checks on
the SRAMs' insides (the kit's black boxes).
