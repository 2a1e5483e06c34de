r33: the first whole pass of both levels, the top's route however dirty
======================================================================

Run r33 takes the clean clone of r31 (``/var/cache`` folder, started empty at
75183cb, moved forward as record r31 says) to commit e07705b and builds on in
it, at eight threads a level. The RTL is that of the freeze (d194291). The
aim is the pass that the statement of work asks for before closure: both
levels routed to GDS and signed off in every mode, however dirty, so that
every class of violation is known.

Build
-----

The lane's global-route stage ran again, since its script changed (e07705b:
no rebuffer chains removed there); its database came out byte for byte the
one before (the stage's hash of it matched), so its route, ECO, final
database, GDS, abstract and timing views were kept from r31, which are r27's
(sha256). The top's stages up to the tree were r31's, whose inputs had not
changed.

The top's global route, the same as r31's at the same inputs::

    Metal3          919592        283771           30.86%             5 /  0 / 2142
    Metal5         1138415        231013           20.29%             5 /  0 / 5523
    Total          3912540        839509           21.46%            12 /  2 / 7681

Of those 7,681 gcells, 4,313 lie in the spine (horizontal, capacity above
zero) and 3,298 over the lanes where the horizontal capacity is zero: 1,845
and 1,516 within about 150 um of the die's north and south edges and next to
the lanes' own pin edges, on the stream and result port nets (``cam_data``
862, ``ref_data`` 748, ``res_data`` 491, ``sum_data`` 346) and on a few spine
nets. Read from ``5_1_grt_congestion.rpt``; no vertical gcell over the lanes
is over capacity, so the port nets turn sideways over the lanes to reach a
column of the spine where they can turn, not for want of TopMetal1 tracks.

Repair on the global route (600 setup moves at most)::

    final |       0 |     257 |      320 |      0 |   311 |    +0.0% |   -2.003 |     -391.9 |     -233.7 |    340 | u_refit.factor[0][30]
    final |       0 |       4 |            0 |    +0.0% |  -0.111 |  -0.111 | seam_lo_in_data[158]/SCD

Antenna diodes at global route: 477, 22 and 2 in three rounds, then 0
violations. Detailed route, two rounds (the top's limit)::

    [INFO DRT-0199]   Number of violations = 42758.
    [INFO DRT-0199]   Number of violations = 16675.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
    Cut Spacing          0      0      0      0      3      0
    Metal Spacing     1440     78    304    300      0    488
    Recheck              1      0      0      4      0      8
    Short             1430   1431   1257   4848     75   5008

16,675 violations against r27's 20,628; TopMetal1 shorts 5,008 (r27: 8,951).
The ECO stage has no router round and no antenna repair at the top
(``flow/pelmo_rcc/route.tcl``); after it 66 nets break the antenna rule. The
final stage's own timing on its OpenRCX extraction::

    worst slack max -2.11
    tns max -241.24
    worst slack min -0.84
    tns min -113.07

The top's build from global route to GDS took 14:07 to 15:35 at eight
threads (detailed route 14 minutes). ``runs/pelmo_rcc_routed.png`` is this
top.

Sign-off
--------

The two whole runs were started as ``scripts/signoff.sh`` starts them, each
with ``--record`` and its own ``--out``, but one after the other in part:
the lane's at ``-j 6`` from 15:25 while the top still routed, the top's at
``-j 6`` from 15:35. At 16:13, with both runs in their DRC decks, the kernel
killed the top's run for memory (its main process at 17.5 GB, two of its
tiled DRC decks at 13.6 GB each and the main deck at 3.7 GB; the lane's run
ended at that minute)::

    Out of memory: Killed process 15070 (python3) total-vm:22410568kB, anon-rss:17509632kB

The top's run was started again alone at ``-j 2`` at 16:18; its DRC then ran
one deck at a time.

rcc_lane, at the same database as r27, with the same figures::

    SIGNOFF OPEN rcc_lane (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record
    fail setup/func/slow_1p08V_125C: -1.8453 ns (at least 0), seam_hi_out_data[1]$_SDFFE_PN0P_/Q to u_blur.sum_corner[0][11]$_SDFFCE_PP0P_/D; 593 of 12311 endpoints miss, by 183 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.55148 ns (at least 0), seam_hi_out_data[46]$_SDFFE_PN0P_/Q to seam_hi_out_data[46]; 5 of 559 endpoints miss, by 1.531 ns in all
    fail hold/func/fast_1p32V_m40C: -0.09065 ns (at least 0), u_interpolator.bank_sum[0][57]$_SDFFCE_PN0P_/Q to u_table_port.command_wdata[63]$_SDFF_PN0_/SCD; 137 of 12311 endpoints miss, by 3.744 ns in all
    fail setup/shift/slow_1p08V_125C: -0.21779 ns (at least 0), rst_n to u_interpolator.bank_sum[0][126]$_SDFFCE_PN0P_/D; 4 of 11980 endpoints miss, by 0.6716 ns in all
    fail slew/func/slow_1p08V_125C: 165 pins over; worst _104148_/B2 1.94 ns (at most 1), _104147_/Y 1.932 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_bank1.u_macro/A_DOUT[22] 74.35 fF (at most 64), u_bank2.u_macro/B_DOUT[12] 70.13 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_table_port.u_wdata_gate.gated_clk/X 32 (at most 8), clkbuf_0_u_blur.seam_hi_clk/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 345.53 ps (at most 150), u_blur.seam_lo_column[80]$_SDFF_PN0_/CLK; 16 of 5939 pins over

Shift and capture give the same hold and setup figures as func, apart from
the setup line above. The lane's DRC (the kit's extra rules included), LVS,
routing, antennas, IR, netlist simulation and mutants pass.

pelmo_rcc, group by group (the tool's lines, shortened where marked)::

    PASS  lock, design, size, structure, equiv, bench (17 of 17), coverage, placement, gatesim (24 of 24), grid, power, crossings, parasitics, corners, ir, constrained, exceptions, sdc, rtl
    OPEN  antenna      0 of 1 items passed
    FAIL  macros       6 of 7 items passed
    OPEN  electrical   18 of 28 items passed
    OPEN  slack        48 of 63 items passed
    FAIL  clocks       14 of 18 items passed
    OPEN  routing      4 of 17 items passed
    OPEN  lvs          8 of 10 items passed
    OPEN  drc          3 of 16 items passed
    PASS  mutants      2 of 2 items passed, 7357 s   (26 of 30, 86.7%; control 19 of 20; survivors 6, 13, 17, 21 and control 111, as in r27)
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL pelmo_rcc (not signed off): 21 passed; failed: macros, clocks; open: routing, antenna, drc, lvs, slack, electrical, levels; not applicable: frozen, rebuilt, faults, record

The run took 2 hours 3 minutes at ``-j 2`` (16:18 to 18:21), the mutants
ending last. ``macros`` and ``clocks`` fail rather than stand open, since
``signoff/pending`` had no row for them: r27 passed the top's clocks, and the
macros check's finding is new. Both now have rows. The levels check, run on
its own once both runs had ended (``--only levels``)::

    OPEN  levels       0 of 1 items passed, 20 s
            fail rcc_lane: build/signoff/rcc_lane/report.json says OPEN


Its first findings::

    fail setup/func/slow_1p08V_125C: -2.6313 ns (at least 0), u_refit.a_weight[0][18]$_SDFFCE_PN0P_/Q to u_refit.factor[0][108]$_SDFFCE_PN0P_/D; 402 of 11907 endpoints miss, by 404.8 ns in all
    fail hold/func/fast_1p32V_m40C: -0.099887 ns (at least 0), u_distributor.u_cam_pairing.g_skid[3].u_skid.skid_data[24]$_SDFFE_PN0P_/Q to u_seam_router.lo_stage_data[91]$_SDFF_PN0_/SCD; 8 of 11745 endpoints miss, by 0.1861 ns in all
    fail hold/shift/slow_1p08V_125C: -0.96467 ns (at least 0), held_wdata[16]$_DFFE_PP_/Q to u_register_file.blur_edge[0]$_SDFFE_PN0P_/D; 274 of 9939 endpoints miss, by 141.7 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.41782 ns (at least 0), held_wdata[7]$_DFFE_PP_/Q to frame_height[7]$_SDFFE_PN0P_/D; 288 of 9939 endpoints miss, by 53.9 ns in all
    fail output_hold/capture/slow_1p08V_125C: -0.69639 ns (at least 0), ahb_hresp$_DFFE_PN0P_/Q to ahb_hresp; 34 of 98 endpoints miss, by 16.26 ns in all
    fail port_skew/shift/slow_1p08V_125C/clk_shift: 1.5421 ns (at most 0.6), u_ahb_slave.next_table$_DFFE_PN0P_/CLK at 3.425, mean 4.967; 109 of 4905 port registers over
    fail slew/func/slow_1p08V_125C: 167 pins over; worst u_clock_mux_pixel.u_cell/S 2.608 ns (at most 1), ANTENNA_402/A 2.608 ns (at most 1)
    fail port_buffers: 149 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[13], ahb_haddr[14], ahb_haddr[1] and 144 more
    fail nets: 66 nets break an antenna rule: _05561_ on Metal4 at _42783_/C1 (ratio 363.34, at most 200.00), ...
    fail lef/rcc_lane: 1 differences from the LEF that the layout was made with: the obstructions on Metal5
    fail macro/rcc_lane: 857538 faults at the macro's edge: a wire touches its inner Metal2 at (2450.40, 1270.37), a wire touches its inner Metal2 at (5642.40, 740.63), ...
    fail shorts: 924 shorts: VDD [fanout9710/VDD (5468.64, 788.13)] with VSS [fanout9710/VSS (5468.64, 788.13)] ...
    fail rules/Short/Metal5: 4980 in build/signoff/pelmo_rcc/routing/violations.txt: ...
    fail rules/Short/TopMetal1: 5006 in build/signoff/pelmo_rcc/routing/violations.txt: ...

Setup: the refit prediction is the path that r27 found (-2.78 ns then), the
one an RTL change after freeze must shorten. Hold in shift and capture and
the port skew have one cause seen in both reports: under ``clk_shift`` the
AHB slave's registers on the fabric tree are clocked up to 1.5 ns before the
mean of the top's registers at slow, so paths from them (``held_wdata`` into
the pixel-domain register file and ``frame_height``) miss hold; why the tree
stage's test clock balance (0.205 ns reported) leaves them so early was not
analysed. The slew misses start at the pixel clock mux's select pin, on the
part of ``test_mode`` that stays unbuffered for the kept clock muxes. The
lane boundary itself now holds in capture: make check-flat finds the worst
crossing path at +0.758 ns hold at slow (r27: -1.33 ns).

The DRC group, the tool's counts (the kit's main rules; the lanes are black
boxes, passed in the lane's run)::

    fail rule/M5Fil.c: 341743 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (6035.10, 66.19) ...
    fail rule/M2.b: 1297    fail rule/M5.b: 319    fail rule/M4.b: 301    fail rule/TM1.b: 219
    fail rule/M3.b: 76      fail rule/M4Fil.c: 29  fail rule/M5.e: 29     fail rule/M2Fil.c: 7
    fail rule/M2.a: 4       fail rule/M3Fil.c: 2   fail rule/TM1.a: 2     and 1 more in report.json

Nearly all markers are Metal5 fill spacing (``M5Fil.c``): ``density_fill``
put 725,730 Metal5 fill shapes on the top (counted in the final DEF), 597,731
of them over the lanes, where the top reads the lanes' Metal5 obstruction as
blockages of its own, which the fill does not respect. The same fill is
behind LVS's 857,538 faults at the lanes (the tool prints only the first
five, on Metal2 and Metal4 at the lanes' edges; they were not counted by
layer). The other markers are spacing on the router's leftovers, and the
fill's spacing to the top's wires at the lanes' edges (M2Fil.c, M4Fil.c at
y 740.78 um).

Project's checks
----------------

``make -k checks`` ran as separate targets on the same two final databases
(``check-ir`` once the top's power tables existed)::

    outline      PASS  lane 52.40%; die 8,047.20 x 2,010.96 um, 4.0017
    hold-area    PASS  lane 0.98%, top 5.96% (3,123 hold cells, 52,957 um2; r27: 9.97%)
    reset        PASS  9 outputs known after reset
    scan         PASS  10 chains, longest 2,970 flops, final netlists
    stagger      PASS  worst neighbours 3.444 ns at slow (groups 2-3), span 18.77 ns
    port-clocks  FAIL  7 misses: top clk_shift skew 1.735 ns at slow in shift and capture;
                       the lanes' clk_shift in capture +0.64 to +1.25 ns at slow (r27: +2.0 to +2.5)
    flat         FAIL  12 misses: func setup -2.107 ns, capture hold -1.156 ns at slow,
                       shift hold -0.844 ns at slow, func hold -0.331 ns at slow;
                       1,840 nets without parasitics in the flow's SPEF of the unfinished route
    ir           FAIL  functional 1.517% (VDD), 0.981% (VSS); shift 15.616% (VDD), 19.067% (VSS)

The flat check's worst paths across a lane boundary all have positive slack
(worst +0.141 ns hold at fast, +1.148 ns setup at slow); its misses are the
top's own paths. The IR check's shift workload gives the top 840.95 mW (r27:
819 mW) and its worst drop inside the spine's middle (149.9 mV on VDD at
(4176.4, 1122.3), 183.1 mV on VSS at (3740.2, 997.7)); each lane adds about
27 mV at its pins.

The fill fix
------------

Commit 47c4d31 takes out fill within 1 um of a blockage of the level on its
layer. Its finish and GDS stages ran on r33's ECO database in a second clone
(the make stage hashes redid only those two)::

    fill: 597731 shapes removed within 1.0 um of 4 blockages

The final timing there is unchanged (-2.11 ns setup, -0.84 ns hold on the
flow's extraction), and no Metal5 fill shape is left within a micron of a
lane (counted in a trial DEF). ``signoff run --only drc,lvs -j 2`` on that
GDS was started at 18:11 and had not ended when this record was written
(19:10: the front-end deck still in its derivations, LVS waiting for a
slot), so the fix's effect on DRC and LVS is not measured.

What was not run
----------------

* ``make signoff`` as one command from an empty ``build/``: the lane came from
  r31's ``make signoff``, the top from its global-route stage in this clone,
  and the steps of ``scripts/signoff.sh`` ran one by one.
* A timing repair or ECO on either routed level, and the top's antenna repair.

IR maps
-------

``runs/pelmo_rcc_ir_shift_vdd.png`` and ``runs/pelmo_rcc_ir_shift_vss.png``
are drawn by ``scripts/ir_map.py`` from ``check_ir.py``'s voltage tables of
the top's shift workload (``build/checks/ir/pelmo_rcc_shift.*.voltage.csv``,
the top's own cells; the lanes are black): the worst drop of each 13 um bin,
red at the table's worst (149.9 mV on VDD, 183.0 mV on VSS), in the spine's
middle on both sides of the die's centre line (the placement blockage between
the lanes' root ends). Those PNG files are generated;
run the script again to remake them.
