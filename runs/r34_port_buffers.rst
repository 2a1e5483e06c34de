r34: port buffers in the spine, test controls repaired, the lanes' own abstract
===============================================================================

Run r34 builds both levels from an empty ``build/`` in the main checkout, at
eight threads a level, and runs the sign-off of both. The lane is built from
the scripts of commit 1392347 and the top from those of 79ed1f6 (the lane's
scripts are the same in both, as far as the lane runs them). The RTL is that
of the freeze. The aim was to measure, in one top run, the fixes for four of
r33's classes: the route over the lanes and in the spine, the unbuffered test
controls, the lanes' abstract in the final database and the fill over the
lanes.

Changes against r33
-------------------

- Every port of the top has a buffer. The buffers of the 198 stream and
  result ports over the lanes are moved into the spine's outermost row under
  their pins before repair (``edge_port_blocks``).
- The kept clock muxes and the stagger take ``test_mode`` and ``scan_en`` from
  a buffer of their own beside them, so repair buffers the rest of both nets
  (``kept_load_nets``; r33 left the pixel mux's select at 2.61 ns of slew).
- Metal3 reserve 0.15 in the top's global route (was 0.3).
- The finish stage removes fill near the top's stand-in Metal5 obstructions
  (commit 47c4d31, first built here), swaps the lane instances onto the
  lane's hand-off abstract and removes the stand-ins and the route view.

Lane
----

The lane's stages ran again from placement, since ``place.tcl`` changed
(the new code paths do nothing at the lane). Its sign-off
(``signoff run signoff/rcc_lane.toml -j 4 --record``, beside the top's build)
gave SIGNOFF OPEN with every figure equal to r27's and r33's, and
``runs/signoff.csv`` came out unchanged: setup -1.8453 ns, hold -0.0907 ns,
165 slew pins, 5 SRAM output loads, fanout 32 and 16 on two gated roots, clock
slew 345.53 ps. So the lane is reproduced from its scripts.

Two faults of the session showed on the way. The lane's global-route stage
was edited while it ran, and OpenROAD, which reads its script as it goes, ran
a torn line (``report_checks -digits missing value``); the stage was run
again. The top's first place stage passed the escaped pin names of the
stagger's select pins through ``db_name`` twice and found none of them; it
was stopped and run again with the pins found through the timer.

Top global route
----------------

::

    Metal3         1154472        325999           28.24%             3 /  0 / 290
    Metal5         1138415        190786           16.76%             5 /  0 / 2979
    TopMetal1       534439         10804            2.02%             0 /  1 /  1
    Total          4147420        832494           20.07%             8 /  1 / 3270

Read from ``5_1_grt_congestion.rpt``: 736 gcells over capacity in the spine
(r33: 4,313), all of them within 500 um of the centre, and 2,533 over the
lanes, where the horizontal capacity is zero (r33: 3,298). The lane share
lies on the stream and result port nets (``ref_data``, ``cam_data``,
``res_data``, ``sum_data``) and falls off with the distance from the die's
edge (763 gcells in the outermost 50 um, 187 at 200 to 250 um, none beyond
300 um but 19 at the lanes' inner edge).

The edge buffers did not remove the sideways turns. After legalization only
64 of the 199 buffers stood in their pin's gcell column, and 41 stood two to
eleven columns away, but the port nets whose buffer stood in the pin's column
carried as many overflowing gcells a net as the others (881 of 2,533 entries
on 64 ports). So the turns near the pins are not the buffer's doing, and
their cause is still open: the TopMetal1 column of a pin shows no vertical
overflow (one gcell on the whole die).

Repair on the global route (600 setup moves at most) ended at -2.041 ns
(336 endpoints, the refit prediction) and hold +0.050 ns, with one slew pin
left (``test_clock_delay14565/A``, 1.65 ns) and one fanout pin.

Detailed route and finish
-------------------------

Two rounds, the top's limit::

    [INFO DRT-0199]   Number of violations = 40848.
    [INFO DRT-0199]   Number of violations = 16818.
    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing     1780    143    231      0    151      0    354
    Short             2365   3379    862      1   3203     75   4256

The total is r33's (16,675), but the faults moved down: shorts on TopMetal1
4,256 (r33: 5,008) and Metal5 3,203 (4,848), on Metal3 3,379 (1,431) and
Metal2 2,365 (1,430). The Metal3 shorts rose with the smaller reserve, which
lets the global route pack the spine's Metal3 fuller than the detailed router
can use. ``runs/pelmo_rcc_routed.png`` is this run: the leftovers (red) lie at
both ends of the top's logic, and the port nets' sideways runs show as a
tangle next to the north pins.

The finish stage removed 598,122 fill shapes within 1 um of the four
stand-in obstructions, put the four lanes on the abstract of
``build/rcc_lane/rcc_lane.lef`` and removed the stand-ins. Its first run
wrote a netlist that sign-off's Yosys refused (``Cannot add cell
scan_en_kept4913``): the place stage had named the kept-load buffers and
their nets alike. Commit 79ed1f6 renames such nets in the finish stage (ten
of them); the place stage now names them apart for later builds.

The stage's own timing on its OpenRCX extraction::

    worst slack max -2.13
    tns max -252.34
    worst slack min -0.65
    tns min -58.54

The test clocks
---------------

Under ``clk_shift`` in capture, at slow on one corner, the mean clock arrival
of the AHB slave's registers against the top's pixel-domain units, from the
same script on the three stages' parasitics:

=======================  =========  ================  ===============
parasitics               AHB slave  pixel units       gap
=======================  =========  ================  ===============
placement estimate       4.407 ns   4.58 to 4.63 ns   0.18 ns
global route             4.334 ns   4.98 to 5.05 ns   0.66 ns
extraction (final)       3.488 ns   4.87 to 4.94 ns   1.40 ns
=======================  =========  ================  ===============

The tree stage's balance puts three ``sg13g2_dlygate4sd3_1`` cells on the
fabric mux's ``clk_shift`` input, right after the port, and measures on the
placement estimate. The pixel side gains 0.4 ns at global route, and the
fabric side loses 0.85 ns at extraction: in the final path the port itself
takes 0.54 ns and the three cells 0.79, 0.54 and 0.55 ns, while the estimate
gave the first cell a 1.65 ns input slew on the port's heavy net. So the
balance is struck on parasitics that the route does not keep, on cells whose
delay follows that slew. The fix is a balance on the routed database with its
extraction (an ECO stage), behind a buffer of its own on the port net; it was
not built in this run.

Sign-off
--------

The top's run (``signoff run signoff/pelmo_rcc.toml`` with every group but
DRC, ``-j 2 --record``, 00:33 to 01:53, in a worktree at 79ed1f6 on the same
build) ended SIGNOFF FAIL with 20 groups passed. Its one failure is
``macros``, and only because the pending row for it no longer had anything
under it ("nothing fails under the pending row pelmo_rcc:macros: remove the
row"); the row is removed. The open items, against r33:

====================  ==========================================  ====================================
item                  r33                                         r34
====================  ==========================================  ====================================
setup, slow, func     -2.63 ns, 402 endpoints                     -2.58 ns, 386 endpoints
hold, fast, func      -0.10 ns, 8 endpoints                       -0.079 ns, 13 endpoints
hold, slow, shift     -0.96 ns, 274 endpoints                     -0.79 ns, 237 endpoints
output hold, capture  -0.70 ns (``ahb_hresp``)                    -0.20 ns (``ahb_hrdata``)
port skew, slow       1.54 ns                                     1.45 ns
slew, slow            167 pins, worst 2.61 ns                     61 pins, worst 1.26 ns
port buffers          149 ports without                           pass
antennas              66 nets                                     61 nets, worst cumulative ratio 607
LVS                   924 shorts, 857,538 faults at the lanes     1,296 shorts, 42 faults at the lanes
macros                lane master without its Metal5 obstruction  pass
DRC (own run)         341,743 M5Fil.c and about 2,300 others      2,344, all on the router's leftovers
====================  ==========================================  ====================================

Bench 17 of 17, gatesim 24 of 24, coverage, mutants (26 of 30, control 19 of
20, survivors 6, 13, 17, 21 and control 111), equivalence, the RTL check,
crossings, power (180.5 mW), the command's IR, grid, placement, corners,
parasitics, SDC, constraints, exceptions and goals passed. The levels item
stays open on the lane's OPEN run. DRC ran beside it
(``--only drc -j 1``, 00:33 to 01:33) and ended OPEN on the pending row.

The project's checks on r34's final databases (the scripts of b960a1e and,
for IR, 08cb456): outline, hold area (top 5.92%), stagger (closest groups
3.390 ns at slow), reset, scan shift through all ten chains and the
exception proof pass; port-register clocks miss (top ``clk_shift`` 1.67 ns at
slow, the lanes 0.79 to 1.37 ns after the top's mean in capture). IR with
the kit's resistances: functional 1.03% and 1.07%, shift 9.47% and 9.51%
(835 mW, the top's worst 91 mV in the spine's middle, the lanes 33 mV at
their pins). The IR check needed r34's taps and sign-off configuration, so it
ran in the worktree at 79ed1f6 with the check of 08cb456. Flat timing was
not run.

Not done in this run: the one-command ``make signoff``, any timing repair or
antenna repair on the routed top, the lane ECO, and the balance of the test
clocks on the extraction.
