r48: guard diodes held beside their places
==========================================

r47's lane lost timing to its guard diodes: on its global route 1,489 of
2,475 diodes stood more than 30 um from every other pin of their nets (up to
204 um), and SRAM outputs drove up to 249.7 fF against 64 fF
(``runs/r47_round.rst``). r48 finds the cause, changes how the diodes are
placed and kept, adds a check that fails on a diode away from its place, and
lays the lane out again. The machine's build folder was empty at r48's
start, so both levels are built from synthesis (netlists as r45's to r47's:
lane sha256 d869e879..., top 0fc6325d...).

Cause
-----

Read on r48's own databases (OpenROAD sessions in a scratch folder, scripts
not committed):

- The lane's floorplan puts a placement blockage with a density limit of
  50% over the band under the SRAM pins (``flow/rcc_lane/floorplan.tcl``),
  meant to keep half its room for the cells that the SRAM inputs need after
  the tree. The legalizer keeps every cell out of such a blockage:
  ``3_place.odb`` has no cell in the band (y 318.51 to 343.51 um). r47 put
  each SRAM input's diode 13 um below the pin, in the band, so the
  legalizer moved each one out, wherever the rows had room.
- Elsewhere, the port rows at the east end of the south edge are full, and
  the legalizer moved diodes there to the nearest gap, often tens of um
  away.
- The r47 procedure (a diode at each place, then ``detailed_placement``) on
  r48's ``4_cts.odb``, judged by the new check below with r47's settings:
  1,613 of 1,977 places without a diode of their net within 10 um, 2,111
  diodes beside no place of their net; of the unguarded places 1,030 SRAM
  inputs, 196 gates that SRAM outputs drive, 387 gates that input ports
  drive.

A later repair can also move a guarded gate to another net (a buffer put
between the SRAM output and the gate leaves the diode on the SRAM's net,
beside no load of it); r47's records do not say how many of its far diodes
came so.

Changes (1bd9f9b, ef70b86)
--------------------------

``flow/lib/guard_diodes.tcl``, ``flow/lib/grt.tcl`` and the ECO stages; the
design is in ``doc/flow.rst``, Global route.

- Each diode goes on the free site nearest its place; where none is within
  10 um, on the nearest site that only movable cells (not guarded gates)
  hold, and the legalizer moves them aside. It is then LOCKED. Rounds
  follow while a round moves cells aside.
- One diode serves every place of its net within 10 um, and in the lane an
  input port gets a diode of its own only where its net reaches no gate.
- The SRAM input's place is 15.78 um below the pin edge (the 12 um halo
  and a row height), about the first row's centre.
- The global route stage takes blockages with a density limit out before
  the diodes.
- ``guard_diodes_mend`` runs after the antenna repair of the global route,
  after the top's ECO repairs and in both levels' timing rounds; the ECO
  stage's antenna rounds hold the guarded gates.
- ``guard_diodes_check`` fails the global route, ECO, timing and final
  stages on any unguarded place or stray diode; ``make check-guard-diodes``
  runs it on each level's final database. Its self-test
  (``make checks-selftest-guard-diodes``, in CI) has seven cases: a guarded
  layout passes; a diode 40 um from an SRAM input, a gate without a diode,
  a diode on the wrong net, a buffer put between an SRAM output and its
  gate, and a bare port each fail; a database without settings cannot run.

Also in this round (8f65c22): the cut DRC's self-test gained a failing case
for each other fill rule that the top of 1cbe5fc broke, TM1Fil.b,
TM2Fil.a1, TM2Fil.b and M3Fil.c across a block's corner; all ten cases end
as they should (5 min 53 s).

Trials before the build
-----------------------

On r48's ``3_place.odb`` with the band taken out (scratch sessions): the
first version, free sites only, left 1,120 of 5,273 places unguarded (the
port rows had no free site within reach); placing over movable cells and
holding the guarded gates left 2 after five rounds; none of the diodes that
it placed was moved by a following ``detailed_placement``.

Lane
----

``make -f flow/flow.mk BLOCK=rcc_lane NUM_THREADS=8 abstract final gds
views`` from synthesis on an empty build folder (flow at ef70b86, built from
cdfd5ba), 03:20 (synthesis) to 06:42 (views). A first build at 1bd9f9b on
another machine stopped in its global route stage on its own check (four
gates moved away from their diodes by the antenna repair's legalization),
which ef70b86 mends; that machine's build folder did not survive, and its
global route, run again at ef70b86, gave the figures below to the digit.

=================================  ==============================================================
stage                              result (the flow's own figures)
=================================  ==============================================================
global route                       the band's blockage taken out; 1,977 places guarded by 1,977
                                   diodes after eight rounds (2,337 placed, 360 taken out), none
                                   left unplaced; after the antenna repair (53 violations, 0
                                   after five iterations) four gates had moved away, and one more
                                   round guarded them; the check: 1,977 of 1,977 guarded (1,505
                                   within 5 um, worst 9.89 um), no stray diode. -0.23 ns (TNS
                                   -1.59 ns), hold -0.17 ns (TNS -2.91 ns; +0.05 ns before the
                                   diodes) (r47: -0.23 ns, -1.59 ns, hold +0.03 ns)
detailed route                     03:57 to 04:37; 19 router violations, 6 antenna nets (r47: 0
                                   and 12)
ECO stage                          0 antenna nets after diode round 1; the guard check passes
timing stage, on the ECO route     -2.61 ns (TNS -315.13 ns), hold -0.30 ns (TNS -26.39 ns)
                                   (r47: -2.72 ns, -374.83 ns, hold -0.12 ns)
timing round 1                     68 drivers sized for slew, 159 resized and 37 pin swaps by the
                                   setup repair, 473 hold buffers; 688 cells changed, legalized
                                   on the first try (largest move 299 um); the hold buffers put
                                   between input ports and their gates took 184 guard diodes
                                   with them (181 at those buffers, 3 at SRAM inputs); 9 antenna
                                   nets after the route, 0 after two diode rounds; -0.48 ns
                                   (TNS -16.36 ns), hold +0.04 ns (r47: -0.66 ns, hold -0.00 ns)
timing round 2                     1 driver sized, 35 hold buffers, 55 cells changed; 1 antenna
                                   net after the route, 0 after one diode round; -0.18 ns (TNS
                                   -1.59 ns), hold +0.04 ns; the check: 1,977 of 1,977 guarded
                                   (1,533 within 5 um, worst 9.96 um), no stray diode (r47:
                                   -0.58 ns, -13.03 ns, hold +0.05 ns)
final                              41,659 fill shapes taken out (upper layers, pin band,
                                   outline); the guard check passes; on the final extraction,
                                   with fill, -0.42 ns (TNS -15.59 ns), hold +0.04 ns (r47:
                                   -0.90 ns, -90.67 ns, hold 0.00 ns); 82 pins over the slew
                                   limit, 3 SRAM outputs over their capacitance limit (about
                                   70 fF against 64 fF), fanout 32 and 16 on the two gated clock
                                   roots and 10 on two fanout buffers
=================================  ==============================================================

Setup paths traced
------------------

On ``6_final.odb`` with the final slow extraction and the flow's
constraints (an OpenROAD session in a scratch folder, script not
committed), the 40 worst setup endpoints of the lane, one path each:

- 36 start at ``rst_n``: the input port (its external delay 3 ns after the
  mean clock arrival) through 14 to 28 stages of its fanout tree to
  ``u_blur.sum_corner``, ``u_blur_fifo.entry`` and ``u_interpolator``
  flops; the worst, -0.415 ns to ``u_blur.sum_corner[0][1]``, crosses from
  the port at x 2,207 um to the blur at x 1,517 to 1,742 um through 17
  fanout buffers and four wire buffers. The only guard diode on these paths
  is the port's own, beside the input buffer 4 um from the pin (``rst_n``
  carries 7 fF). The diodes do not make these misses; the reset tree's
  length does, as in r45 and r47.
- 3 start at ``tbl_wdata[119]``, ``[122]`` and ``[123]`` (worst -0.375
  ns): the first timing round's hold repair put a delay cell
  (``sg13g2_dlygate4sd3_1``) on the port's net and one after the input
  buffer, and the legalizer found room for them only 57 to 125 um up from
  the port rows (``hold16002`` at y 124.7 um, the port at y 0, the input
  buffer at y 3.8 um), so the path runs up and down through two weak delay
  cells driving 82 and 95 fF: 2.15 ns of the path's 3.50 ns. The guard
  diode went with the delay cell, as the procedure means it to. The port
  rows at the south edge's east end are full: the ports' input buffers,
  the diodes beside them and now the hold cells compete for them.
- 1 starts at ``res_ready`` (-0.165 ns), ten stages to
  ``u_compare.u_result_buffer``.

No path among the 40 starts or ends at an SRAM pin.

Lane checks on the GDS
----------------------

- ``make check-guard-diodes-lane`` (06:47): pass; 1,977 of 1,977 places
  guarded (1,533 within 5 um, worst 9.96 um), no stray diode.
- ``make check-antenna-lane`` (06:48 to 07:27): **fails**, 10 markers, all
  on one gate: ``Ant.b_Metal3`` to ``Ant.b_TopMetal2`` at (1033.805,
  15.810) and (1033.805, 17.255) um, the input ``A`` of ``fanout14172``
  (``sg13g2_buf_2``, gate area 0.2132 um2 by the technology LEF) on net
  ``net14076``. Read on ``6_final.odb``: the net's driver ``fanout14174``
  (``sg13g2_buf_8``) stands 343 um east; the gate's wire runs 365 um on
  Metal3 (114 um on Metal2) and reaches the driver only through Metal4, so
  on Metal3 the gate carries about 96 um2 of metal, over 400 times its area,
  with no diffusion joined below it. The net has no guard diode: it is a
  fanout buffer's net inside the lane, not a place the guard procedure
  covers. The flow's ``check_antennas`` found no antenna net after the last
  diode round, and sign-off's antenna item passes: both count the driver's
  diffusion as soon as it is anywhere on the net, where the kit's rule as
  the project measures it counts it only from the layer that joins it. So
  the flow's antenna repair cannot see this kind of net; r47's lane had
  none by its route, not by design. Not mended in this round.
- ``make check-cut-drc-lane`` (from 06:47, four threads): by 08:47 the
  SRAMs alone gave 8 markers on the main deck (the 1P SRAM's own, as in
  r47) and none on the extra deck, and each of the four cuts gave no judged
  marker on the main deck (480, 408, 551 and 344 markers within 40 um of
  the cuts' edges, not judged); the extra deck on the cuts had not finished.

Lane sign-off
-------------

Two runs from the working tree on r48's lane, each with its own ``--out``:
the timing items alone (``signoff run signoff/rcc_lane.toml --only
lock,design,slack,electrical,clocks -j 2 --out
build/signoff/rcc_lane_timing``, 06:47 to 07:13) and the whole sign-off
(``-j 2 --record --out build/signoff/rcc_lane``, from 06:47, with patience
3 so that the DRC item's extra rules can end).

=====================  ==========================================  ======================================
item                   r48                                         r45 (r47)
=====================  ==========================================  ======================================
slack                  setup -0.1766 ns at slow in func, 19 of     -0.236 ns, 17, TNS -0.945 ns (r47:
                       12,311 endpoints, TNS -1.479 ns, rst_n to   -0.592 ns, 120, -13.92 ns); hold
                       u_blur.sum_corner[0][1]; hold in every      +0.035 ns (r47 +0.041 ns)
                       mode, worst +0.022 ns at fast; 44 of 45
                       items pass
electrical             83 slew pins at slow (worst _094363_/B      78 slew pins, 9 capacitance pins,
                       1.882 ns), 3 at typical; 3 SRAM outputs     worst 72.51 fF (r47: 90 and 45,
                       over 64 fF at slow (worst                   worst 249.7 fF)
                       u_bank0.u_macro/B_DOUT[7] 72.85 fF), 1 at
                       typical; fanout 32 and 16 on the two gated
                       clock roots; 7 of 28 items pass
clocks                 clock slew 306.13 ps at typical on 11 of    263.16 ps on 10 pins (r47: 222.67 ps
                       5,939 pins of u_blur (worst                 on 12)
                       u_blur.seam_lo_column[69]); 12 of 15 pass
=====================  ==========================================  ======================================

In the whole run, by 08:47: lock, design, size, structure, placement,
antenna, LVS, equivalence, routing, grid and crossings passed; DRC, gate
simulation, mutants, levels, the record and the other items had no result
when this record was last written.

Top
---

``make -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8 LANE_REBUILD=0 final
gds`` (flow at ef70b86, netlist 0fc6325d..., from 3d429cd's RTL), on r48's
lane views, from 06:47; synthesis, floorplan and grid ran at 03:20 to 03:32
on r48's lane abstract.

=================================  ==============================================================
stage                              result (the flow's own figures)
=================================  ==============================================================
tree stage                         -1.66 ns (TNS -8.69 ns), hold +0.05 ns
global route                       4,132 places (1,981 lane inputs, 2,055 gates that the lanes
                                   drive, 96 served by another place's diode): 4,419 diodes
                                   placed and 383 taken out in five rounds, none left unplaced;
                                   367 antenna violations before the repair, none after it;
                                   three more rounds after the repair (29 placed, 29 taken
                                   out); the check: 4,132 of 4,132 guarded (3,340 within 5 um,
                                   worst 9.96 um), no stray diode. -1.93 ns (TNS -199.69 ns),
                                   hold -0.49 ns (TNS -14.40 ns); 3,145 gcells over capacity,
                                   3,051 on Metal5 (r47: -1.78 ns, -193.68 ns, hold -0.38 ns,
                                   3,037)
detailed route                     from 07:57; 1,368 router violations after the iterations run
                                   by 08:47, when this record was last written
=================================  ==============================================================

The top's ECO stage, timing stage, finish, GDS, ``make check-antenna-top``,
``make check-cut-drc-top`` and sign-off had not run. The build goes on from
its saved stages with the command above, or again from synthesis on an
empty build folder.
