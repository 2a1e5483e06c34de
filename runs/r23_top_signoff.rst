r23: the top's first GDS and whole sign-off, on r21's dirty route
=================================================================

Run r23 takes r21's routed top (429,203 router violations, record r21) through
the ECO stage, with its antenna repair skipped (``eco_antennas 0`` in
``flow/pelmo_rcc/route.tcl``, commit 7b46c84), the finish stage and the GDS
merge with r19's lane. ECO and finish took 3 minutes, the GDS one. This is the
pass that the statement of work asks for "however dirty": it shows every class
of violation at the top, most of them caused by the unfinished route.

The whole sign-off is ``signoff run signoff/pelmo_rcc.toml -j 8 --record``
on commit 07ff37b's configuration, started at 18:00; the lane's whole run in
``build/signoff/rcc_lane`` was r19's. The configuration gained three entries
from this run (commit 7b46c84): ``ahb_htrans[0]`` as an unread input, and the
AHB slave's reset-pin clears (``early``, ``early_held`` by ``rst_fabric_n``;
``clean`` by ``rst_pixel_n``) as crossings of scheme ``other`` with their
reasons. Two of its DRC decks were still running after three and a half hours
(four hours into the run), and the run was stopped then, so the figures
below are those of the items that had ended.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - verdict and the tool's first finding
   * - lock, design, size, bench, coverage, mutants
     - pass (mutants: survivors 6, 13, 17, 21 and control 111)
   * - structure
     - ``ahb_htrans[0]`` unread (listed since)
   * - crossings
     - ``rst_pixel_n`` to ``u_ahb_slave.clean`` unlisted; ``rst_fabric_n`` reaches ``u_ahb_slave.early`` under the reset scheme (both listed since)
   * - placement
     - ``check_placement``: padding (2) on ``u_lane1`` and ``u_lane3``, the lanes at the die's south edge; the flow gives padding to cell masters only (``flow/lib/place.tcl``), and the cause was not found
   * - antenna
     - 133 nets, worst ratio 287 (repair skipped)
   * - routing
     - 15,652 TopVia1 cut shorts, 516 TopVia1 cut spacings and more, the router's own leftovers
   * - LVS
     - 800 shorts and 2,545 wires touching the lanes' inner Metal1 to Metal5 at their edges
   * - slack, func
     - setup -6.46 ns at slow (1,090 of 11,907 endpoints, ``u_refit.a_weight`` to ``u_refit.factor``, through fourteen rebuffer cells in series and 4.66 ns of clock insertion), -0.195 ns at typical; hold -0.45 ns at slow, -0.30 ns at fast (``u_lane1/ref_ready`` into ``u_distributor``'s skid buffers)
   * - slack, shift and capture
     - setup -1.20 ns (``rst_pixel_n`` into ``u_refit.factor``), -1.39 ns in capture (``rst_pixel_n`` to ``u_lane2/rst_n``); hold -0.44 ns (``ref_data`` into the distributor's pin registers); output hold -0.17 ns on ``ahb_hrdata``
   * - electrical
     - 2,970 slew misses at slow, worst 14.1 ns on ``u_lane2/test_mode`` (a net the flow keeps from repair); capacitance up to 860 fF on the stagger's select cells, which drive the lane clocks
   * - clocks
     - clock slew 193 ps at typical on ``u_refit.factor`` flops (20 of 4,966 pins)
   * - IR
     - VDD 0.89%; VSS 65.8% (789 mV) at ``clkbuf_leaf_168_clk_top`` (6, 1088.25) um, the spine's west end
   * - gatesim
     - 0 of 24: every run fired ``rcc_blur_fifo``'s overflow assertion at the first edges (fixed in the RTL's assertions since, see below)
   * - equiv, rtl, parasitics, grid, corners, macros, power, sdc, constrained, exceptions
     - pass; each failed only on a pending row that no longer fails

Gate-level simulation
---------------------

The lane's reset comes from the pixel reset synchronizer and one register
stage, which start at random in a netlist, so ``rst_n`` of a lane can fall and
rise again in the first four cycles. The lane modules' assertions now wait for
four low cycles in a row (commits 088fbd4, d194291), as the top's waited for
one. Test ``refit_lanes`` then still failed from every start: it read back the
vertices of two inks that no tile paints and nothing loaded, equal in all lanes
only in the RTL simulation, whose SRAMs start at zero. The test now loads them.
``signoff run signoff/pelmo_rcc.toml --only gatesim`` on r23's netlists then
passed every run (24 of 25 items; the 25th is the stale pending row).

The project's checks across both levels
---------------------------------------

``make -k checks`` on r23's top and r19's lane:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, ten chains through the top and the four lanes
     - PASS, chains 0 to 7 of 2,969 or 2,970 flops, chains 8 and 9 of 2,483
   * - four-state reset (Icarus, both final netlists)
     - PASS, 9 outputs known after reset
   * - hold-buffer area
     - PASS, lane 1.12%, top 3.54% (2,002 cells, 32,887.8 um²)
   * - outline and utilization
     - FAIL: lane 54.70% (r19; r24 has 51.79%)
   * - stagger
     - PASS: worst separation 3.50 ns at slow between neighbouring groups, span 17.88 ns
   * - port-register clocks
     - FAIL, 4 misses: in capture at slow the lanes' registers arrive 0.70 to 1.51 ns after the top's mean (budget 0.60)
   * - flat timing, every mode and corner
     - FAIL, 12 misses: func slow setup -5.72 ns, hold -0.50 to -0.56 ns at fast in func and capture; 1,912 drivers without parasitics in every session
   * - IR, both workloads, levels added
     - lane within its share (VDD 1.27% in shift); the top's VSS figures (717% functional) come from the same VSS fault that sign-off found, and do not stand as a measurement

The first run of the three timing checks crashed ``sta`` (exit -11) in shift
and capture: the flat session gave sta a lane's hierarchical clock pin as
``-reference_pin``. The session now takes that pin's leaf (commit 703a80e, with
a self-test case that the old session crashes on).
