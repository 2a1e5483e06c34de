r46: both levels laid out again from an empty build folder
==========================================================

r46 builds both levels from synthesis at febe0fe on a new machine, whose
cache held none of r45's build folders. The RTL, the constraints and every
flow script are r45's (the lane's flow at 582ac52, the top's at 5597e8c
with the timing stage of e1a41af); the commits after febe0fe change
documents and records only. Both levels were built in the working tree's
build folder (a link to a cache folder) with eight threads
(``/var/cache/pelmo-rcc/r46/lane.sh`` and ``top.sh``, which run the
commands below).

- Lane: ``make -f flow/flow.mk BLOCK=rcc_lane NUM_THREADS=8 abstract final
  gds views``, 06:28 to 08:25.
- Top: ``make -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8 LANE_REBUILD=0
  synth`` from 06:28, then ``final gds`` from 08:26, once the lane's views
  were written. A first start of the top's global placement at 06:31, when
  the lane's abstract stood and its views did not, stopped on its own
  timing check (8 unconstrained endpoints, the lanes' ``scan_out`` pins,
  which have no timing without the lane's views); no database of that
  attempt was kept.

Both netlists are r45's (sha256 of ``1_synth.v``: lane d869e879..., top
0fc6325d...).

Lane
----

The lane's build repeats r45's to the digit at every figure that its logs
print: the timing stage read -2.67 ns (TNS -331.17 ns) and hold -0.09 ns on
the ECO stage's route, sized 59 drivers and changed 480 cells in round 1 (21
antenna nets, none after one diode round; -0.34 ns, TNS -8.32 ns, hold
+0.03 ns after it), and sized 1 driver and changed 37 cells in round 2 (4
antenna nets).

Sign-off's timing items run alone (``signoff run signoff/rcc_lane.toml
--only lock,design,slack,electrical,clocks -j 2 --out
build/signoff/rcc_lane_timing``, 08:26 to 08:42) gave r45's figures: setup
-0.23649 ns, hold +0.034712 ns, clock slew 263.16 ps at typical on 10 pins
of ``u_blur``. The whole sign-off (``signoff run signoff/rcc_lane.toml -j 2
--record --out build/signoff/rcc_lane``) started at 08:42.

Top
---

=================================  ==============================================================
stage                              result (the flow's own figures)
=================================  ==============================================================
global placement to global route   08:26 to 09:06; -1.97 ns, TNS -180.92 ns, hold -0.54 ns
                                   at the global route (r45: the same)
detailed route                     09:06 to 09:30; 104 antenna nets (r45: 104)
ECO stage                          from 09:30; test clock balance on the extraction: clk_fabric
                                   1.696 ns before clk_pixel, +3 delay cells at
                                   ``u_clock_mux_fabric.u_cell/A1`` (predicted gap 0.102 ns);
                                   the fanout split added no buffer; 1,940 new or resized cells
                                   (r45: the same)
=================================  ==============================================================

The fabric clock's tree on the routed database (``5_route.odb``, read by a
probe that counts each clock buffer's input loads): ``clkbuf_0_clk_ahb``
drives 8 buffers ``clkbuf_3_*_0_clk_ahb``, which drive 4 each, and under
them 32 buffers ``clkbuf_5_*__f_clk_ahb`` drive 4 or 5 loads each. r44's
``clkbuf_0_clk_ahb`` drove 32 loads after its ECO stage, so that stage lost
the level of 8; the ECO stage's setup repair is the only step there that
removes buffers.

The ECO stage's route had 88 antenna nets, 4 after the first diode round and
none after the second (r45 and r44 alike), and the stage saved
``5_2_eco.odb``. The top's timing stage, finish, GDS and sign-off had not
run when this record was written (14:14); they continue from the saved
stages with ``make -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8
LANE_REBUILD=0 final gds``.

The lane's whole sign-off (08:42 to 12:10, beside the top's build) ended
SIGNOFF OPEN with 26 items passed, open on slack, clocks and electrical, as
r45's; it is recorded in ``runs/signoff.csv``.
