r47: guard diodes at the blocks' edges and fill owned by one level
====================================================================

The GDS of both levels as built at 1cbe5fc (r46's layouts) broke rules that
sign-off does not check, measured on the merged layout with the metal and
gates inside the SRAMs and lanes:

- antenna, lane: one net into an SRAM, ``u_bank2.u_macro/B_ADDR[1]``, 221 on
  Metal4 against the technology LEF's 200;
- antenna, top: at least 57 nets, all into the lanes, the worst
  ``u_lane0/tbl_wdata[142]`` at 981 on Metal4, and ``u_lane0/scan_in[0]`` at
  732 on Metal3;
- fill, top: TM1Fil.a1 (TopMetal1 fill over 10 um wide), TM1Fil.b (under
  3 um apart), TM1Fil.c (within 3 um of TopMetal1), TM2Fil.a1, TM2Fil.b,
  all over the lanes, and M3Fil.c (Metal3 fill within 0.42 um of Metal3) at
  (4002.880, 740.460) um, the north-east corner of ``u_lane1``.

Causes, as read from the flow: ``check_antennas`` sees a block's pins but
neither its inner metal nor its gates, and the kit's rule counts a driver or
diode only from the metal that joins it. The lane filled TopMetal1 and
TopMetal2, which the top routes and fills over it, and it filled up to its
outline, where the top's fill and wires meet it. No r46 database was left to
read the faults on (the machine's cache was empty at the start of r47), so
these causes are taken from the flow's scripts and the places given above.

Changes (799c21e, 7b385c5)
--------------------------

- Global route stage (``flow/lib/guard_diodes.tcl``): a diode beside each
  signal input of an SRAM or lane, beside each gate that a block output
  drives, and in the lane beside each input port and each gate that it
  drives (``flow/rcc_lane/route.tcl``).
- Final stage (``flow/lib/finish.tcl``): the lane takes out its TopMetal1 and
  TopMetal2 fill and its Metal1 to Metal5 fill in the pin band and within a
  micron of its outline; the top takes out its Metal1 to Metal5 fill over
  and within a micron of each lane and its upper-layer fill within 4.9 um of
  a lane's TopMetal1 shapes.
- ``make check-antenna`` (``scripts/antenna_strict.py``): the kit's antenna
  deck, edited at each run so that each layer's ratio takes only the
  diffusion that the layer and those under it join. Its self-test
  (``make checks-selftest-antenna``) fails on a gate with a 400 um2 Metal1
  plate (Ant.b_Metal1 to Ant.b_TopMetal2) and on a Metal4 plate whose diode
  only Metal5 joins (Ant.b_Metal4 and up; the kit's own deck passes it), and
  passes with a diode joined on Metal1.
- ECO legalization (``flow/lib/eco_procs.tcl``): a third try with every cell
  free to move, after the lane's first timing round stopped on five resized
  cells in its port rows (below).

Trials before the build
-----------------------

- Guard diodes on r47's lane placement (``3_1_gpl.odb``, before the port
  buffers): 7,268 diodes, legal after one detailed placement (average move
  4.5 um).
- Fill on r47's lane placement: of 358,647 shapes, 43,874 came out (every
  TopMetal1 and TopMetal2 shape, and the lower layers' band).
- Fill on r47's top floorplan (``2_floorplan.odb``, no routes): 598,720
  Metal5 shapes over the lanes, 1,273 on Metal2 and 1,275 on Metal4 in the
  lanes' pin bands, none on Metal1, Metal3, TopMetal1 or TopMetal2.

Lane
----

``make -f flow/flow.mk BLOCK=rcc_lane NUM_THREADS=8 abstract final gds
views`` from synthesis (netlist as r45's and r46's, sha256 d869e879...).

=================================  ==============================================================
stage                              result (the flow's own figures)
=================================  ==============================================================
global route                       2,475 guard diodes: 1,227 at SRAM inputs, 252 at gates that
                                   SRAM outputs drive, 498 at input ports, 498 at the gates
                                   they drive; after the antenna repair -0.23 ns (TNS -1.59 ns),
                                   hold +0.03 ns
detailed route                     0 violations; 12 antenna nets
ECO stage                          1 antenna net after diode round 1, 0 after round 2
timing stage, on the ECO route     -2.72 ns (TNS -374.83 ns), hold -0.12 ns (r46: -2.67 ns,
                                   -331.17 ns, -0.09 ns)
timing round 1                     first run (05:53 start): 97 drivers sized, 200 resized and
                                   341 hold buffers; legalization stopped (DPL-0036) on five
                                   resized flops and buffers in the port rows, also at a
                                   displacement of {300 1000}. With 7b385c5 the third try
                                   moved 113 unchanged cells to make room; 613 cells changed;
                                   11 antenna nets after the route, 0 after one diode round;
                                   -0.66 ns (TNS -30.77 ns), hold -0.00 ns
timing round 2                     4 drivers sized; legalization again on its third try (31
                                   unchanged cells moved); 40 cells changed; 1 antenna net
                                   after the route, 0 after two diode rounds; -0.58 ns
                                   (TNS -13.03 ns), hold +0.05 ns
final                              40,852 fill shapes taken out (upper layers, pin band,
                                   outline); on the final extraction, with fill, -0.90 ns
                                   (TNS -90.67 ns), hold 0.00 ns
GDS                                no TopMetal1 or TopMetal2 fill shape (read with KLayout's
                                   database on ``6_final.gds``: layers 126/22 and 134/22
                                   absent; Metal1 fill 2,804, Metal3 18,865, Metal5 53,127)
=================================  ==============================================================

The lane's stage logs close from 05:37 (synthesis) to 09:00 (views); its
timing stage ran again from 07:24, after the first run's stop. The top's build then ran from its saved floorplan to
the end of its detailed route (11:01) before the machine stopped all runs; it
went on from its ECO stage at 14:31 (Top, below).

Lane checks on the GDS
----------------------

- ``make check-antenna-lane`` (14:33 to 15:02): no marker.
- ``make check-cut-drc-lane``: the first two runs are not results. The first
  judged 871 markers inside the SRAMs, most of them pins without metal; the
  script had deleted each cut's cell with its children, which are the
  layout's own cells, so every cut after the first lost the SRAMs' metal
  (8,505 Metal1 shapes in the cut around the 1P SRAM against 1,989,190 in
  the SRAM alone). Mended in 29e7ef3, with a self-test case that failed to
  fail before the mend.
- ``make check-cut-drc-lane`` at 29e7ef3 (16:39 to 19:17, four threads):
  no judged marker on the four cuts. The SRAMs alone gave 8 markers
  (``metal1_pin_Offgrid`` in the 1P SRAM's bit-line drivers, listed as the
  block's own) and none on the extra deck. The markers within 40 um of the
  cuts' edges, not judged, were 112 to 527 a cut on the main deck and 698 to
  2,540 on the extra deck.

Lane sign-off
-------------

``signoff run signoff/rcc_lane.toml -j 2 --record --out
build/signoff/rcc_lane`` from 14:33, beside the top's build and the checks
above. By 19:18 it had passed lock, design, structure, size, crossings,
placement, antenna, grid, equivalence, power, LVS, parasitics, corners,
coverage, routing, IR, macros, bench, exceptions, constrained and SDC, and
found three items open:

- slack: setup -0.59189 ns at slow in func (120 of 12,311 endpoints, TNS
  -13.92 ns), ``rst_n`` to ``u_blur.sum_corner[0][1]``; hold passes in every
  mode (worst +0.041 ns at fast), and so do output setup and shift and
  capture setup. r45: -0.236 ns on 17 endpoints.
- electrical: 90 pins over the slew limit at slow (worst 1.856 ns), 6 SRAM
  data inputs over their limit at typical (worst
  ``u_bank0.u_macro/A_DIN[15]`` 0.7465 ns against 0.476 ns) and 2 at fast,
  45 pins over the capacitance limits at slow (worst
  ``u_bank2.u_macro/B_DOUT[12]`` 249.7 fF against 64 fF), fanout 32 and 16
  on the two gated clock roots. r45: 78 slew pins, 9 capacitance pins
  (worst 72.51 fF).
- clocks: clock slew 222.67 ps at typical on 12 clock pins of ``u_blur``
  (r45: 263.16 ps on 10).

So the lane is worse than r45 on setup, slew and capacitance and better on
clock slew and hold. By 19:56 gate simulation and RTL had passed too, and DRC
ended in ERROR: the front-end, back-end and well runs passed, and the extra
rules' run had not finished after the command's 180 minutes, with the top's
build (eight threads), the cut DRC (four) and CI running beside it. Mutants,
levels and the record had not ended when this record was last written.

Guard diodes far from their nets' pins
--------------------------------------

Sign-off's electrical item found SRAM read data outputs driving up to
249.7 fF at slow (``u_bank2.u_macro/B_DOUT[12]``, limit 64 fF; r45's worst
72.51 fF). That net holds the SRAM pin, a buffer ``wire15448`` at
(2237.8, 302.4) um and ``guard_diode_835`` at (2244.5, 124.7) um, and its
wires run from y 26 to 355 um. A probe of the guard diodes (OpenROAD on the
databases; for each diode the Manhattan distance to the nearest other pin of
its net, an SRAM taken at the nearest point of its box; the script is not
committed) gave:

=====================  ==========================================================
database               guard diodes more than 30 um from every other pin of their net
=====================  ==========================================================
``5_1_grt.odb``        1,489 of 2,475 (worst 204.3 um, ``guard_diode_1104``)
``6_final.odb``        1,516 of 2,475 (worst 204.3 um; ``u_bank2.b_rdata[12]`` 184.4 um)
=====================  ==========================================================

So most guard diodes already stood away from their nets' other pins in the
global route stage, where they are placed: each is put beside a gate or pin
and legalized, and either the legalizer moved it far in the full rows, or a
later repair in that stage moved the gate it stood beside to another net.
Which of the two it was has not been read. Each such diode drags its net's
wire to it, which accounts for the capacitance faults on the SRAM outputs;
that it also accounts for the lane's worse setup and slew (below) is likely
but was not traced path by path.

Top
---

``make -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8 LANE_REBUILD=0 final
gds`` (flow at 799c21e, netlist 0fc6325d... as r45's and r46's), on r47's
lane views.

=================================  ==============================================================
stage                              result (the flow's own figures)
=================================  ==============================================================
global route                       4,132 guard diodes: 1,992 at the lanes' inputs, 2,140 at gates
                                   that the lanes drive; 375 antenna violations before the repair,
                                   none after it; -1.78 ns (TNS -193.68 ns), hold -0.38 ns
                                   (TNS -8.58 ns); 3,037 gcells over capacity
detailed route                     994 router violations after 14 rounds, 77 antenna nets
ECO stage                          from 14:31: on the extraction -2.64 ns, hold -1.35 ns; test
                                   clock balance +3 delay cells at
                                   ``u_clock_mux_fabric.u_cell/A1`` (predicted gap 0.058 ns);
                                   1,922 new or resized cells; its route at 28 router violations
                                   after its 13th round, in its 14th at 19:20
=================================  ==============================================================

The ECO stage's diode rounds, the timing stage, finish, GDS, the top's
antenna and cut DRC checks and its sign-off had not run when this record was
last written. The build goes on from its saved stages with the command
above.
