r43: the sampler stall, the AHB slave's fabric reset, assertions in test mode, and per-corner extraction
=======================================================================================================

r43 lays out both levels again for one round of mends. It is a clean clone of
535eb68 in a cache folder. The lane was built from synthesis to its views at
535eb68 (``make -f flow/flow.mk BLOCK=rcc_lane final gds abstract views``,
eight threads, 88 minutes). The clone was then moved to d641763, which
changes only the AHB slave in the RTL, and ``make signoff NUM_THREADS=8`` ran
from there: the lane's make found nothing to do, the lane's sign-off ran
beside the top's build, and the top was built from synthesis.

Both synthesized netlists are the same at d641763, e2f0825 and 9c9b585 as in
r43 (sha256 of ``1_synth.v``: lane d869e879..., top 5506dbdf..., each
synthesized again from a clean clone and compared), so r43's layouts belong
to those commits too. The commits after d641763 add test-mode guards to the
assertions, the new bench tests, the split check's extension and documents.

Mends
-----

===========================  ==========================================================
change                       cause and fix
===========================  ==========================================================
compare stall (lane)         ``rcc_compare`` held every result while the refit sampler
                             was busy, so each sample cost both input streams about one
                             cycle at ``CYCLES_PER_PIXEL`` 2. Only a tile's last result
                             can start a sample, so only that result waits now.
AHB slave (top)              ``next_write``, ``next_table`` and ``next_index`` were
                             cleared by ``rst_n``, and the held command loads from them.
                             They have no reset now. The held command also loads at every
                             clear START edge and ``req`` rises only at the second, so a
                             fabric reset next to the rising edge finds it in place.
assertions (both)            Every assertion is off while ``test_mode`` is 1.
corner extraction (both)     The finish stage extracted once and linked the slow and
                             fast SPEF to the typical file. It now writes a typical set
                             and slow and fast sets with the capacitance scaled by 1.12
                             and 0.88, and the lane's views read their own corner.
===========================  ==========================================================

The tests that fail before each mend and pass after it:

==============================  ====================================  ==========================
test                            before                                after
==============================  ====================================  ==========================
``+test=refit_throughput``      8,008 cycles for 8,000 camera beats   8,000 (500 per 1,000
                                (501 per 1,000 pixels)                pixels), also at 3: 750
``make check-ahb-split``        0b44d4e's slave: partly cleared       SPLIT PASS, seeds 1 to 4,
                                commands (word 9 executed as word 1); 434 + 7,200 trials a seed,
                                535eb68's slave: 34 wrong commands    0 wrong commands
                                on seed 1 (partly loaded commands,
                                and a command launched out of ERROR)
``+test=shift_refit``           ``rcc_tile_statistics.sv:177:         pass, seeds 1 to 16
                                Assertion failed``, seeds 1 to 16
==============================  ====================================  ==========================

The bench at ``CYCLES_PER_PIXEL`` 2 with both levels' run lists passes 14 of
14 on e2f0825 (``tests/bench_cycles.py``). The older slaves stay in
``tests/cases/ahb_split`` and the stalling compare stage in
``tests/cases/bench`` as inputs that the checks must fail.

The lane's sign-off
-------------------

``signoff run signoff/rcc_lane.toml -j 4 --record``: SIGNOFF OPEN, 25 items
passed, open on slack, clocks and electrical, as r37. DRC, LVS, antennas,
routing, IR, power, mutants, gate simulation, equivalence and bench pass.

.. list-table::
   :header-rows: 1

   * - item
     - r37
     - r43
   * - setup, func, slow
     - -1.57 ns, 592 endpoints, TNS -242.6 ns
     - -2.672 ns, 649 endpoints, TNS -329.1 ns
   * - output setup, func, slow
     - pass
     - -0.457 ns, 8 of 559
   * - hold, func, fast
     - -0.061 ns, 28 endpoints
     - -0.097 ns, 53 endpoints (-0.003 ns, 1, at typical)
   * - setup, shift and capture
     - -0.29 ns, 2 endpoints
     - -0.340 ns, 13 endpoints
   * - slew, slow
     - 406 pins, worst 3.34 ns
     - 294 pins, worst 2.332 ns
   * - capacitance, slow
     - 11 pins, worst 394 fF
     - 10 pins, worst 309.4 fF
   * - clock slew, typical
     - 296.5 ps on 18 pins
     - 271.5 ps on 8 pins
   * - cell area
     - 999,333 um²
     - 998,306 um²

The worst setup path now runs from ``u_compare.u_flatness.current_sof`` to
``u_compare.u_candidates.place_mean[1]``. r43 is a new placement and route
from synthesis, and the slow and fast views now carry their own parasitics,
so the change against r37 mixes both. Only the worst path was read (the
sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``): of its 11.87 ns of
data path, 5.86 ns are in ten fanout and rebuffer cells, mostly
``sg13g2_buf_1`` and ``buf_2``, one ``buf_1`` driving 292.8 fF with a 1.51 ns
slew. The slack and the slew misses there share one cause: the repair on the
global route built these trees, and no repair runs on the routed lane. The
other paths were not read.

The top
-------

The top was built from synthesis on r43's lane views. Global route ended
with an overflow of 2,897 (2,746 on Metal5; r37: 2,864), which the ECO
stage's route takes up as before. The build was stopped in the ECO stage's
second diode round and started again in the same clone at 7143c5d (``make -f
flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8 LANE_REBUILD=0 final gds``, 07:09
to 10:19). Synthesis ran again and gave the same netlist (sha256
5506dbdf...), so the stages up to detailed route stood and the ECO stage ran
from its start. Its route had 84 antenna nets (103 after the route stage), 5
after the first diode round and none after the second. The timing round made
304 new or resized cells, found 2 antenna nets after its route and put 3
diodes at them, and ended at -2.07 ns of setup (TNS -88.65 ns) and +0.05 ns
of hold by the flow's extraction, against -3.32 ns (TNS -3,196.77 ns) and
-0.03 ns before it.

The top's sign-off (``signoff run signoff/pelmo_rcc.toml -j 2 --record``)
started at 10:20 in the clone, moved to e7031fd. By 12:40 these items had
ended:

.. list-table::
   :header-rows: 1

   * - item
     - r43
     - r42d or r41
   * - design, size, structure, equiv, LVS, grid, placement, crossings, DRC, macros, coverage, bench, power, IR, routing, parasitics, corners
     - pass
     - pass (r41)
   * - antenna
     - no net; the item failed only on the pending row that still listed one (removed)
     - 1 net
   * - setup, func, slow
     - -2.074 ns, 265 of 11,913 endpoints, TNS -88.82 ns, ``u_refit.a_weight[0][2]`` to ``u_refit.factor[0][31]``
     - -1.519 ns, 244 endpoints (r42d)
   * - hold, shift and capture
     - pass
     - pass (r42d)
   * - slew
     - 193 pins at slow (worst ``wire12510/A`` 2.09 ns), 16 at typical, 4 at fast
     - 178, 5, 1 (r42d)
   * - fanout
     - 32 on ``clkbuf_0_clk_ahb/X``
     - pass (r42d)

By 12:55 clocks, gate simulation, RTL, SDC, constrained and exceptions had
passed as well. Mutants and levels had not ended when this record was
written.

The lane's mutant run let 2 (``u_blur.held_lo`` stuck at 0) and 26 survive
beside r37's 7, 27 and control 105 and 110, so the lane's run list now adds
``seams`` and ``backpressure``. A mutants run with that list at 2d36df7
(``signoff run signoff/rcc_lane.toml --only mutants -j 4``, 1,532 s) passes
and catches 26. Mutant 2 still survives.

CI's function sign-off on 069f663 (lock, design, bench and mutants of the
top) failed mutants: 25 of 30 caught (83.3%, bar 85%). The survivors are
r41's four under new numbers (8, 16, 19, 23) and a new one, 25:
``u_distributor.u_ref_pairing.skid_ready[0]`` stuck at 1 in the push. It
needs lane 0 to fall behind the others, which the compare stage's stall for
refit samples caused. No test does so now, and the miss is in the pending
list.

Not run or not checked
----------------------

- The top's sign-off, the project's checks (``make checks``) and the flat
  timing across the levels on r43.
- ``make bench-cycles3`` with every run, the refit models and the refit
  timing estimate (``flow/refit.mk``) after the mends.
- The refit latency is not changed: a lone sample lands 10 to 13 cycles after
  reaching the top (specification, Refit latency), listed as a miss.
