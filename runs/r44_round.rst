r44: the AHB slave's held write data, and a timing round on the routed lane
============================================================================

r44 lays out both levels again for one more mend of the AHB slave and for
the timing that r43 lost against the figures listed before it (lane setup
-1.57 ns at r37, top setup -1.519 ns at r42d). Both levels were built in the
working tree's build folder (a link to a cache folder) at 301c367, with eight
threads. Later commits change documents and records only.

- Lane: the folder started from a copy of r43's lane build. Synthesis ran
  again (the RTL folder changed in the AHB slave, which the lane does not
  hold) and gave the same netlist (sha256 of ``1_synth.v`` d869e879...), so
  every stage up to the ECO stage kept r43's database. The new timing round
  (``flow/rcc_lane/eco_timing.tcl``), the finish stage, GDS and the three
  views ran (14:26 to 14:56).
- Top: from synthesis (``1_synth.v`` 04027693..., r43 5506dbdf...) on r44's
  lane views, ``make -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8
  LANE_REBUILD=0 final gds``, from 14:27.

Mend
----

===========================  ==========================================================
change                       cause and fix
===========================  ==========================================================
held write data (top)        ``rcc_ahb_slave`` loaded ``held_wdata`` from ``ahb_hwdata``
                             at every launch edge, the edge where ``req`` rises
                             included. A master held in reset by ``rst_fabric_n`` may
                             change ``HWDATA`` as the pin falls, and a runt ``req`` at
                             that edge then carried data that was never written. The
                             held command now loads at the launch edge with
                             ``held_loaded`` clear and keeps its value at the edge
                             where ``req`` rises (``load_held``).
===========================  ==========================================================

``make check-ahb-split`` now runs every fabric-reset mix with two masters, one
whose write data stays on the bus and one whose data register the pin clears,
and mixes ``held_loaded`` with the other flops (434 + 14,400 trials a seed).

==============================  ====================================  ==========================
test                            before (ea85e45's parent's slave,     after (ea85e45)
                                ``tests/cases/ahb_split/
                                rcc_ahb_slave_bus_data_at_req.sv``)
==============================  ====================================  ==========================
``make check-ahb-split``        seed 1: 14 wrong commands, for        SPLIT PASS, seeds 1 to 4,
                                example a write of word 9 with        0 wrong commands
                                874f5017 executed with 00000000
                                (rst_fabric_n next to edge 3, runt
                                req taken, HWDATA cleared by the pin)
==============================  ====================================  ==========================

Before ``held_loaded`` was mixed the same slave gave 23 wrong commands on
seed 1. The checks' self-test keeps the old slave as an input the check must
fail (``make checks-selftest-sim``: 22 of 22 pass). The top's bench passes at
the mended RTL (``signoff run signoff/pelmo_rcc.toml --only
lock,design,bench``: bench 500 cycles per 1,000 pixels).

Lane timing round
-----------------

r43's lane signed off at -2.672 ns. Its worst path, from
``u_compare.u_flatness.current_sof`` to ``u_compare.u_candidates.place_mean[1]``,
spent 5.86 of its 11.87 ns in ten fanout and rebuffer cells, among them an
``sg13g2_buf_1`` driving 292.8 fF at a 1.51 ns slew. The global route stage's
own report (``5_1_grt_drv.txt``) already had that buffer at 1.22 ns after its
repairs, so the setup and hold repairs that follow ``repair_design`` there
left it, and nothing repaired the lane after its route. The new round on the
routed lane reads the ECO stage's extraction scaled as sign-off scales it
(1.12 at slow, 0.88 at fast), sizes the driver of each net over the slew
limit to the next cell of its footprint (``size_slew_drivers`` in
``flow/lib/eco_procs.tcl``: no new net, so every net keeps its extracted
parasitics), repairs setup by sizing and pin swaps, repairs hold, and routes
the changed nets. The top's round (``flow/pelmo_rcc/eco_timing.tcl``) got the
same slew sizing.

The flow's figures on the lane (its own extraction, slow and fast sets):

===============================  =============  =============
step                             setup (ns)     hold (ns)
===============================  =============  =============
on the ECO stage's route         -2.67, TNS     -0.03, TNS
                                 -491.35        -0.26
after slew sizing (59 cells,     -1.625         --
three passes; 36 drivers left
at their largest size)
setup repair's own estimate      -0.080         --
(169 resized, 34 pin swaps)
hold repair                      --             240 buffers
after the route (11 antenna      -0.60, TNS     +0.03
nets, none after one diode       -46.01
round) and the finish stage
===============================  =============  =============

The finish stage's report lists 94 lines over the slew, capacitance or fanout
limits (309 on r43). Its worst setup path starts at the input ``rst_n``.

Lane sign-off
-------------

``signoff run signoff/rcc_lane.toml -j 2 --record --out
build/signoff/rcc_lane`` from the working tree, 14:57 to 17:29, beside the
top's build: SIGNOFF OPEN with 26 items passed (r43: 25). The command wrote
the lane's rows of ``runs/signoff.csv``.

=====================  ==========================================  ======================================
item                   r44                                         r43 (r37)
=====================  ==========================================  ======================================
setup, slow, func      -0.314 ns, 46 of 12,311 endpoints, TNS      -2.672 ns, 649, TNS -329.1 ns
                       -3.619 ns (``rst_n`` to                     (-1.57 ns, 592, TNS -242.6 ns)
                       ``u_blur.sum_corner[0][1]``)
output setup           -0.157 ns, 4 of 559                         -0.457 ns, 8 (none)
hold, fast             -0.053 ns, 12 endpoints in each mode        -0.097 ns, 53 (-0.061 ns, 28)
                       (``seam_lo_in_data[0]`` to
                       ``u_blur.seam_lo_column[0]``)
shift and capture      pass                                        -0.340 ns, 13 (-0.29 ns)
setup
slew, slow             80 pins, worst 1.955 ns (3 at typical)      294, 2.332 ns (406)
capacitance            9 pins, worst 73.53 fF on an SRAM output    10, 309.4 fF (11)
                       against 64 fF
fanout                 32 and 16 on two gated clock roots          the same
clock slew, typical    265.7 ps on 8 pins of ``u_blur``            271.5 ps, 8 (296.5 ps, 18)
mutants                pass; survivors 2, 7 and 27                 pass, 2 and 26 among the survivors
                                                                   (r43's shorter run list)
=====================  ==========================================  ======================================

DRC, LVS, routing, antennas, equivalence, gate simulation, bench, coverage,
power, IR, grid, placement, macros and the constraint items pass.

The output miss runs from ``seam_hi_out_data[39]`` through a hold delay cell
of 1.01 ns (``hold14867``, put there for the flop's other loads) and the
port's ``sg13g2_buf_1`` (0.71 ns) to the seam port, whose output delay is 7 ns.
The flow's report lists only the five worst paths, all internal, and was not
read for the output ports. The lane was not laid out again for the miss,
since the top had been started on r44's lane views. Survivors 7
(``u_blur_fifo.count`` bit 4) and 27 (``command_enable[0]`` stuck at 1 in
``u_table_port.a_hit``) survived earlier lane runs too and are argued
equivalent in doc/verification.rst; 26 is caught, as in the run at 2d36df7
with the lane's longer run list.

Top build
---------

The top was built from synthesis at 301c367 on r44's lane views (synthesis
to global placement 14:27 to 14:33, the rest from 14:56, after the lane's
views).

=================================  ==============================================================
stage                              result (the flow's own figures)
=================================  ==============================================================
global route                       3,045 gcells over capacity (Metal5 2,965; r43 2,897)
route stage                        1,092 router violations and 102 antenna nets after 14 rounds
ECO stage                          test clock balance +2 delay cells (clk_fabric 0.211 ns before
                                   clk_pixel after it); 2,001 new or resized cells; its route
                                   ends with no router violation; 81 antenna nets, 3 after the
                                   first diode round, none after the second; -2.17 ns, TNS
                                   -376.39 ns, hold -0.07 ns on its extraction (r43: -3.32 ns)
timing round                       60 drivers sized for slew; setup repair's own estimate from
                                   -1.639 to -0.991 ns (283 resized, 434 pin swaps); 17 hold
                                   buffers; 376 changed cells; 3 antenna nets after its route,
                                   none after one diode round; -1.54 ns, TNS -73.18 ns, hold
                                   +0.05 ns on its extraction (r43: -2.07 ns, TNS -88.65 ns)
=================================  ==============================================================

Top sign-off
------------

Two runs from the working tree on the finished top, each with its own
``--out``: the timing items alone (``signoff run signoff/pelmo_rcc.toml
--only lock,design,slack,electrical,clocks -j 2 --out
build/signoff/pelmo_rcc_timing``, 18:32 to 18:41) and the whole sign-off
(``-j 2 --record --out build/signoff/pelmo_rcc``, from 18:32).

=====================  ==========================================  ======================================
item                   r44                                         r43 (r42d)
=====================  ==========================================  ======================================
setup, slow, func      -1.540 ns, 214 of 11,913 endpoints, TNS     -2.074 ns, 265, TNS -88.82 ns
                       -73.21 ns (``u_refit.factor[0][146]`` to    (-1.519 ns, 244, TNS -75.6 ns)
                       ``u_refit.factor[0][20]``)
hold, func             pass                                        pass
hold, shift and        -0.120 ns at fast, 18 endpoints             pass
capture                (``rst_pixel_n`` into
                       ``u_ahb_slave.u_rst_pixel_sync.stage[0]``);
                       -0.011 ns at typical, 1
removal, shift and     -0.076 ns at fast, 4 endpoints              pass
capture                (``rst_fabric_n`` into
                       ``u_fabric_reset.u_sync.stage[0]``)
slew                   41 pins at slow (worst 1.584 ns)            193 (178)
fanout                 32 on ``clkbuf_0_clk_ahb/X``                the same (none)
clocks                 pass                                        pass
=====================  ==========================================  ======================================

The new hold and removal misses are inputs of the tester in shift and
capture, whose input delays count from a register on the pixel tree while
their flops are on the fabric tree. The ECO stage's test clock balance moved
the fabric tree by two delay cells as in r43, but on this route it ended
with clk_fabric 0.211 ns after clk_pixel (r43: 0.009 ns before). The flow's
constraints make hold from both reset pins false, as their functional view
asks, so no repair of the flow sees these paths.

The setup figure is 0.021 ns worse than r42d's, with fewer failing endpoints
and a smaller TNS, so the top is not back to the figure listed before r43 in
WNS. The whole sign-off had passed lock, design, size, structure, LVS,
equivalence, bench, placement, DRC, grid and antennas when this record was
written (19:52); its other items had no result.

Probe: a second timing round on the lane
----------------------------------------

In a clone of a3d7ce5 in a cache folder, with a copy of r44's lane build,
``flow/rcc_lane/eco_timing.tcl`` was changed (not committed) to run its round
twice, the second on the extraction of the first round's route. The second
round sized 2 drivers for slew, resized 11 cells, swapped 20 pins and added
15 hold buffers (26 changed cells); by the flow's extraction the lane went
from -0.60 ns (TNS -46.01 ns) to -0.42 ns (TNS -3.38 ns), hold +0.05 ns.
Sign-off's timing items alone on it (``--only lock,design,slack,electrical``):
setup -0.136 ns (6 endpoints, TNS -0.451 ns; r44 -0.314 ns, 46), output setup
-0.151 ns on the same 4 seam ports, hold -0.053 ns on the same 12 endpoints,
slew 75 pins at slow. The second round does not reach the output miss, whose
path the flow's repair does not see as failing; the flow's output delays are
set from the mean clock arrival (``at_mean_arrival``), and the sign-off report
takes the required time from ``u_table_port.command_bank[5]``'s clock at 2.81
ns. How the two references differ on this path was not worked out.
