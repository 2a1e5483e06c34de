r24: the lane pins gathered at the root end, the lane resized, and the top rebuilt on it
=========================================================================================

Run r24 rebuilds ``rcc_lane`` from its floorplan and then the top on it, with
the flow of commit 7b46c84 (lane) and 7aff706 (top, from placement on). The
lane's synthesized netlist is r19's (RTL 0cd7304 for the lane); later RTL
commits changed only assertion code in the lane, but they perturb its logic
mapping, so a clean rebuild at a later commit does not give this netlist (see
commit 088fbd4). Both levels ran in scratch folders, the lane at 4 to 6
threads and the top at 4 to 10.

Why
---

r21's top global route overflowed 192,028 gcells (Metal3 100.6% in the spine):
every lane net ran along the spine to the top's logic at the middle, from pins
spread over the whole 3.7 mm lane edge. The lane was also at 54.70%
utilization against 52% +- 1, because the floorplan assumed 18% growth from
scan to the routed lane, where r19 measured 25.5%.

Changes
-------

* ``flow/rcc_lane/pins.tcl``: the 1,060 signal pins are placed by hand at the
  east (root) end, one every 1.44 um on the 0.48 um track grid, Metal2 and
  Metal4 in turn, clear of the TopMetal1 straps, in bus order with the table
  and sample buses nearest the root (x 2,277.12 to 3,802.24 um). The pin
  placer had piled such a range up at its west end before (commit a248325).
* ``flow/rcc_lane/setup.tcl``: growth 25.5% and a planned spine of 378 um.
  The floorplan printed::

    lane: SRAM row 2840.95 um, lane length 3822.24 um
    lane: height 778.68 um (103 row pairs), core 2976302 um2, SRAMs 1056448 um2
    lane: estimated utilization 51.3%

  and the top then ``die 7684.32 x 1920.24 um, ratio 4.002``, ``channel
  39.84 um, spine 362.88 um``.
* Top: rebuffer chains of four or more cells come out after each setup repair
  (``remove_rebuffer_chains``; on r21's tree database -4.10 to -3.25 ns).

Lane
----

Global route with repair had no overflow (Metal3 57.4%); r19's had none after
90 minutes of repair. Detailed route ended with 3 violations, the ECO stage
with 2, and 1 antenna net. The whole sign-off is ``signoff run
signoff/rcc_lane.toml -j 4 --record`` in a separate work tree at commit
088fbd4, with ``build/rcc_lane`` pointing at r24; it took 82 minutes, DRC
ending last (4,906 s)::

    SIGNOFF FAIL rcc_lane (not signed off): 21 passed; failed: routing, antenna, ir, lvs, clocks; open: slack, electrical

``clocks`` failed only because its pending row (r19's clock slew) no longer
fails; the row is removed.

.. list-table::
   :header-rows: 1

   * - item
     - r19
     - r24
   * - setup, func, slow
     - -2.20 ns, 289 endpoints, TNS -210.4 ns
     - -2.04 ns, 221 endpoints, TNS -68.3 ns
   * - hold, fast
     - -0.077 ns, 62 endpoints
     - -0.031 ns, 18 endpoints (scan data pins)
   * - slew over 1 ns, slow
     - 320 pins, worst 2.86 ns
     - 138 pins, worst 1.33 ns
   * - capacitance
     - 15 pins, worst 421.4 fF
     - 4 pins, worst 71.6 fF at an SRAM output (64 fF limit)
   * - fanout over 8
     - one clock buffer, 16
     - two gated clock roots, 32 and 16
   * - clock slew, typical
     - 406 ps on two pins
     - pass
   * - routing, LVS
     - clean
     - one Metal2 short, ``seam_hi_out_data[55]`` with ``u_blur.seam_hi_column[77]`` at (2126.88, 0.84) um
   * - antennas
     - clean
     - one net, ratio 488 on Metal3 at ``output7436/A``
   * - DRC
     - clean
     - clean (density not checked by the command)
   * - power, IR
     - 31.43 mW, pass
     - 32.40 mW; VSS drop 2.83% (34 mV) at ``output7806``, the south-east corner, against the 0.6% share
   * - utilization (``sta_checks.py outline``)
     - 54.70%, MISS
     - 51.79% (994,239 um² of cells), pass
   * - hold buffers (``sta_checks.py hold-area``)
     - 1.12%
     - 0.66% (362 cells, 5,911.3 um²)
   * - port registers (``sta_checks.py port-clocks``)
     - pass
     - pass, worst offset -0.239 ns at slow
   * - scan shift (``check_scan_shift.py``, final netlist)
     - pass
     - pass, 2,969 and 2,970 flops

Top
---

The top was rebuilt from floorplan to GDS on the r24 lane (its Liberty views
written one corner per session). Global route, no repair at this level::

    Metal3          606738        398393           65.66%             8 /  1 / 49185
    Total          2314416       1020237           44.08%            17 / 14 / 79086

against r21's 192,028 gcells and Metal3 at 100.6%. The overflow now sits in
the middle 1.5 mm of the spine and on TopMetal1 over the lanes there; the
spine's two ends hold little logic (picture ``runs/pelmo_rcc_routed.png``).
Detailed route ended two rounds at 278,319 and then 120,270 violations
(r21: 837,556 and 429,203), and the ECO stage left its 130 antenna nets to
sign-off (``eco_antennas 0``). After the tree setup was -4.01 ns (estimate;
most of the 3,633 failing endpoints in the flow's own SDC are ``scan_en``
into scan enables, which every sign-off mode holds by case analysis), hold
-0.03 ns; on the final extraction -5.06 ns and -0.64 ns. The worst path is
still the refit prediction (``u_refit.factor`` and ``u_refit.a_weight`` to
``u_refit.factor``).

Sign-off of the top
-------------------

``signoff run signoff/pelmo_rcc.toml -j 6 --only`` every item but DRC, bench,
coverage and mutants, with its own ``--out``, in a work tree at commit d194291
whose ``build/`` pointed at r24's top, r24's lane and the lane's whole run; it
took 30 minutes. DRC was left out because r23's had run for over two and a
half hours without ending. Bench, coverage and mutants depend on the RTL
alone: they passed in r23's run, before the assertion and bench changes, and
the bench passes 17 of 17 at d194291 (``--only design,bench``); the CI runs
bench, mutants and coverage at each landing::

    SIGNOFF FAIL pelmo_rcc (not signed off): 3 passed; failed: gatesim, equiv, rtl, structure, crossings, macros, grid, power, corners, parasitics, sdc, constrained, exceptions; open: placement, routing, antenna, ir, lvs, slack, clocks, electrical; not run: bench, coverage, mutants, frozen, drc, rebuilt

Each item under "failed" failed only because its pending row, written for r21,
no longer fails: these items pass on r24, and their rows are removed. Among
them is the netlist simulation, which passes every run after the assertion and
bench changes of commits 088fbd4 and d194291. The open items:

.. list-table::
   :header-rows: 1

   * - item
     - the tool's first finding
   * - slack
     - setup -5.80 ns at slow in func (1,247 endpoints, TNS -1,806 ns), ``u_refit.factor[0][99]`` to ``u_refit.factor[0][73]``; hold -0.39 ns at fast (``u_lane0/smp_data[63]`` into ``u_refit.lane_sample``); shift setup -2.34 ns (``rst_pixel_n`` into ``u_refit.factor``), shift hold -0.49 ns at fast (``ref_data`` into the distributor's pin registers), removal -0.79 ns (``rst_fabric_n`` to ``u_ahb_slave.early_held``)
   * - electrical
     - 1,966 slew misses at slow, worst 10.3 ns on ``u_lane3/test_mode``; 954 fF on a stagger select cell; fanout 32 on ``clkbuf_0_clk_ahb``
   * - clocks
     - port skew 0.84 ns at slow on ``clk_pixel`` (67 of 355 port registers), 0.83 ns in shift and capture; clock slew 167 ps at typical on 14 pins
   * - routing
     - 15,733 TopMetal1 spacing and 3,349 TopVia1 cut shorts among the router's leftovers
   * - antenna
     - 130 nets, worst ratio 308
   * - placement
     - padding (2) on ``u_lane1`` and ``u_lane3``, as in r23
   * - IR
     - VSS 50.6% (607 mV) at ``clkbuf_5_28__f_clk_ahb`` (6, 779) um, the spine's west end; VDD 0.9%
   * - LVS
     - 749 shorts (VDD with VSS among them) and 1,098 wires touching the lanes' inner layers; the lane itself not clean

Figures: ``power_mw=183.37``, ``cell_area_um2=9.15e+05`` (top cells),
``wire_length_um=7.4696e+06``.

What the next run needs, from these reports: room in the middle of the spine
(the spine's ends hold little logic, so the top's cells and the lane pins
could spread further from the centre, or the spine grow), the refit prediction
path, the top's tree allowing for the lanes' insertion delay, repair of ``test_mode`` and of the stagger's clock
drivers, and an ECO on the lane for its one short and one antenna net.

The VSS drop at the spine's west end has its cause: on r24's database the two
VSS rails at the spine's outer edges, which lie on the lanes' edge and inside
the lane abstract's Metal1 obstruction, had 5 vias each, all in the channel,
against 505 on every other rail, so the cells along them drew their current
through 3.8 mm of Metal1. Commit 893319d keeps the spine's rows 1 um clear of
the lanes (96 to 94 rows); the floorplan and grid stages on the r24 lane then
leave no rail on the lanes' edge. No top has been built with it yet.

r25: the top with the spine's edge rows removed
-----------------------------------------------

Run r25 rebuilt the top on the r24 lane from the floorplan to global route
with commit 893319d (94 spine rows), at eight threads, in a scratch folder.
The flow's own placement check no longer reports the padding on ``u_lane1``
and ``u_lane3`` that it printed for r24 (and that sign-off's placement check
reports for r23 and r24). After the tree setup was -3.77 ns, TNS -1,311.44 ns,
hold -0.05 ns (estimates; r24: -4.01 ns, -2,347.80 ns, -0.03 ns). Global
route::

    Metal3          606738        404551           66.68%             8 /  0 / 49530
    Total          2314434       1038612           44.88%            17 / 12 / 79815

the same overflow as r24 within 1%, as expected: the change frees the edge
rails, not the middle of the spine. r25 was not routed in detail and has no
IR figure yet.
