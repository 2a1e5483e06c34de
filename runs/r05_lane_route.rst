r05 to r08: lane clock tree and global route
============================================

Runs r05 to r08 take the lane from placement through the clock tree, repair and
global route, each in ``build/rcc_lane`` at 8 threads.

Clock tree and repair
---------------------

With the registered tile-end flags (commit c6db062) the lane placed at -1.25 ns
WNS, against -4.04 ns in r04. The worst paths are now input ports with 6 ns of
external delay (``cam_valid`` into the camera skid buffer). The tree builder
refused ``clk_shift`` on the same net as ``clk_pixel`` (CTS-0114), so the cts
stage deletes it and the repair stage reads the SDC again with the tree in
place. A first tree with buffers every 100 um put 3.5 ns of insertion on the
3.6 mm strip. With 250 um and the clock on Metal3 to Metal5 the mean insertion
is 2.44 ns at slow and 1.31 ns at fast, gated and ungated registers within
50 ps of each other on average::

    clk_pixel port slow   n= 2690 mean=2.444 min=2.368 max=2.597
    clk_pixel gate slow   n= 3251 mean=2.489 min=2.286 max=2.816

Repair against the propagated clocks left -0.086 ns and two endpoints in r05 and
met setup in r08 (0.00 ns WNS, TNS 0), with hold met at +0.05 ns on the
placement estimate, by resizing alone (443 instances, no hold buffers).

Global route
------------

r05 overflowed along the south edge, where the 1,060 pins stood in 550 um::

    (3400, 0) 987
    (3200, 0) 877

The congested gcells held the port nets (``tbl_rdata``, ``smp_data``,
``tbl_wdata``) running along the edge from the pins to their cells. r06 gave the
pins 1.5 um each in the east half and placed them again after a first global
placement. They then piled up at the west end of their range, where their cells
were, and the overflow rose to 18,293 gcells at x 1,800 to 2,600 um. r08 lets the
signal pins take the whole south edge. Three rounds of global route then left 37
gcells over capacity, at most 3 on a layer::

    Metal2   159198   93128   58.50%   0 /  1 /  2
    Metal3   277922  162447   58.45%   1 /  0 /  3
    Metal4   379920  122233   32.17%   0 /  1 / 12
    Metal5   498399  128483   25.78%   2 /  0 / 20
    Total   1315439  506291   38.49%   3 /  2 / 37

The lane's repair rounds cycle for a long time on the last few gcells, so the
stage ends after 30 rounds with what is left and reports it
(``5_1_grt_congestion.rpt``).

Not checked here
----------------

Hold and setup come from the placement estimate until the routed database is
extracted. The figures of the detailed route and the whole sign-off are in the
README's table once they exist.

r10: global route, antennas and timing on the route
---------------------------------------------------

With the flow of commit 55b4538 the lane's global route ended with 38 gcells
over capacity (40.5% of the derated tracks used), 68 antenna diodes went in
and the antenna check then found no violation. Timing on the global-route
parasitics is worse than the placement estimate suggested::

    Startpoint: rst_n (input port clocked by clk_pixel)
    Endpoint: u_compare.u_flatness.u_state.entries[677]$_DFF_P_
                                        -1.493   slack (VIOLATED)

    Startpoint: u_compare.u_sampler.u_locator.ink[3][1]$_SDFFCE_PN0P_
    Endpoint: u_compare.u_flatness.u_state.entries[24]$_DFF_P_
                                        -1.061   slack (VIOLATED)

The hold misses are on the clock-gated register file of ``u_flatness``. Its
gated clock nets were among those whose non-default rule the router dropped in
the congestion rounds, so their routed length, and the arrival at those
registers, grew. The next step is hold and setup repair on the global-route
parasitics before the detailed route, or in the lane's ECO script on the routed
database; neither had run at this point.

Detailed route
--------------

A first detailed route of the r10 database (8 threads, flow commit f7a1768
with 64 rounds allowed) left 21,185 violations after round 0 (6 min), 4,508
after round 1 and 4 after round 2. Rounds 3 and 4 each swept the whole lane
for about two minutes and kept the same 4. The run was stopped in round 5,
since the remaining rounds would have taken about two hours, and the router
now stops after round 5, leaving the last violations to the ECO stage.

r12: detailed route in five rounds
----------------------------------

With the flow of commit 9eda8f2 the router went from 21,185 violations after
round 0 to 3,950 after round 2 and 8 after round 4 (21 minutes at 8 threads)::

    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 21 net violations.

The 8 are 7 shorts and one Metal spacing violation (``5_route_drc.rpt``). The
antenna check of the routed lane finds 21 nets over the ratio, where the global
route had none, because the router's own wiring differs from the guides. Both
are for the ECO stage (rerouting the shorted nets and another antenna round);
the lane's ``eco.tcl`` holds no change yet, and the routed lane was not
extracted or signed off in this run.

r13: fill and extraction
------------------------

The empty ECO stage and the final stage (metal fill, netlist, DEF, SDC and an
OpenRCX extraction with the platform's one typical model) ran on r12. Timed on
that SPEF, slow corner for setup and fast for hold, the lane misses both::

    Startpoint: rst_n (input port clocked by clk_pixel)
    Endpoint: u_compare.u_flatness.u_state.entries[1007]$_DFF_P_
                                        -4.984   slack (VIOLATED)

    Startpoint: u_compare.u_flatness.u_state.entries[93]$_DFF_P_
    Endpoint: u_compare.u_flatness.u_state.entries[7]$_DFF_P_
                                        -0.555   slack (VIOLATED)

TNS is -332.68 ns for setup and -9.59 ns for hold. The worst setup path is the
lane reset, budgeted at 3 ns after the clock at the port, to the clock-gated
register file of ``u_flatness``, and the hold misses are inside that register
file. Both point at its gated clock branches and at the reset's fan-out, which
the repair at the tree did not see on the placement estimate. Sign-off's own
extraction and timing were not run.

The KLayout stream (``flow/lib/gds.py``) then ran on the final DEF, returned 0
and wrote no GDS, with no message beyond the layer-mapping warnings. The cause
was not found; the gds rule now fails when the stream is missing. The picture
``rcc_lane_routed.png`` is drawn from the same DEF.
