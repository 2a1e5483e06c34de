r37: release 1.0, make signoff from an empty build/ in a clean clone
====================================================================

r37 is the release run of 1.0: a clean clone of commit 90eaa56 and
``make signoff NUM_THREADS=8`` from an empty ``build/``, started at 14:34:39
on the run's clock. Against r36 (bd650ca) its inputs change in two places:
the top's detailed route runs fifteen rounds in the route stage and in the
ECO stage's second route (``drt_iterations 14``, commit c19727d), and the
command runs the project's checks three at a time once both sign-offs have
ended (commit 90eaa56). The RTL, the constraints and every other script are
r36's.

Times
-----

=====================================  ========  =========  =========
step                                   start     end        minutes
=====================================  ========  =========  =========
lane build, synthesis to views         14:35     15:32      58
lane sign-off (``-j 4``, beside)       15:32     16:53      81
top build, synthesis to GDS            15:32     17:34      122
top sign-off (``-j 2``)                17:34     19:36      121
the project's checks (``-j 3``)        19:36     20:01      25
=====================================  ========  =========  =========

Lane
----

The lane's build and sign-off repeat r36 to the digit (the lane's inputs did
not change): SIGNOFF OPEN, 25 items passed, open slack, clocks and
electrical::

    SIGNOFF OPEN rcc_lane (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup -1.569 ns at slow in func (592 of 12,311 endpoints), hold -0.061 ns at
fast (28 endpoints), shift and capture setup -0.287 ns (``rst_n`` into
``u_interpolator.bank_sum``), clock slew 296.5 ps on 18 pins of ``u_blur``,
27 of 28 electrical items open. DRC, LVS, routing, antennas, IR, mutants and
the rest pass. The lock item is not applicable in the clone, which has no
locked limits beside it.

Top build
---------

The top is r36's through global route (overflow 2,864, the same figure).
The fifteen detailed-route rounds took the router's violations from 10,970
after round 1 to 921 after round 14::

    34,856  10,970  10,693  1,752  1,226  1,111  1,048  1,031  1,025  1,017  1,003  982  966  955  921

All 921 are on TopMetal1 (909 shorts, 12 spacing faults), 911 of them within
300 um of the north or south edge: the port nets over the lanes' SRAM strip
that the r35 route probes found. The ECO stage measured the fabric tree
1.171 ns early on the extraction, added two delay cells and left -0.146 ns,
repaired 890 cells and routed every wire again for fifteen rounds (37,165
after round 0, 832 after round 14: 827 on TopMetal1, 5 on Metal2). It left
92 antenna nets to sign-off (``eco_antennas 0``). The flow's own timing after
the stage: setup -2.16 ns, hold -0.01 ns.

Top sign-off
------------

::

    SIGNOFF OPEN pelmo_rcc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults, record

The top's sign-off items, as they ended (seconds from the start of the
top's sign-off at 17:34):

=============  =======================================================================
item           r37
=============  =======================================================================
design, size,  pass
structure,
equiv, bench
(17 of 17),
crossings,
placement,
grid, macros,
coverage,
power,
parasitics,
ir, corners
antenna        108 nets (r36: 97), 2,409 s
lvs            3 shorts and 19 faults at the lanes' edges (r36: 1,223 and 20),
               3,672 s. The shorts: VDD with VSS and ``tbl_rdata[327]``,
               ``res_data[6]`` to ``[8]``, and two skid inputs of
               ``u_result_merger``
drc            149 markers: M2.b 68, M4.b 33, M4Fil.c 22, M4.a 14, TM1.b 7,
               M2Fil.c 5 (r36: 2,198), 4,502 s
electrical     164 pins over 1 ns at slow (worst 2.02 ns at ``fanout6564/A``),
               17 at typical, 1 at fast; 1 pin over 300 fF (319 fF at
               ``fanout17646/X``) (r36: 156 and 1)
slack          setup -2.936 ns at slow in func (487 of 11,911 endpoints, TNS
               -409.8 ns), ``u_refit.lane_valid[1]`` to ``u_refit.pending[16]``
               through ``fanout17646`` (sg13g2_buf_1 at 319 fF, 1.65 ns);
               hold -0.031 ns at fast in shift and capture (2 endpoints,
               ``pixel_rdata[14]`` into ``ahb_hrdata[14]``); shift and capture
               setup pass (r36: -3.066 ns, 951 endpoints; -0.275 ns in shift
               and capture; hold -0.009 ns)
clocks, sdc,   pass (clocks: the ECO stage's balance left -0.146 ns between the
constrained,   fabric and pixel trees), 5,541 s
exceptions
routing        sign-off's rule check, 5,825 s: Short 817 on TopMetal1 (the port
               nets with the lanes' VDD and VSS straps and with each other) and
               5 on Metal2; Metal_Spacing 14 on TopMetal1 and 7 on Metal2;
               NS_Metal 7 on Metal4; 399 connectivity shorts of VDD to signal
               nets; Min_Area 15,527 on Metal2, 3,001 on Metal3 and 1,151 on
               Metal4 (r36: 15,678, 2,987 and 1,013, with Short 2,113 and
               2,956 on Metal2 and Metal3)
rtl, gatesim   pass, 5,825 s and 5,964 s
mutants        pass (2 of 2 items), 7,255 s; survivors 7, 15, 19, 23 and
               control 111 of this draw
levels         open: the lane's run is OPEN
=============  =======================================================================


Beside the run
--------------

In the same clone, once the top's build had ended:

- ``make shift-reports`` (696 s): lane hold at fast -0.082 ns (39 endpoints)
  in shift and capture; the top passes both modes at both corners (hold
  +0.002 ns at fast, setup +1.155 ns at slow); flat hold at fast -0.084 ns in
  shift (139 endpoints) and capture (144), flat capture setup +0.386 ns (r36:
  -0.242 ns). The port registers under the stagger lie within 0.49 ns of
  their mean at both levels and corners. Paths between shift groups are cut
  and end at scan data pins only.
- ``make handoff``: 12 files and a manifest for each level in
  ``build/handoff/``, every file from commit 90eaa56 with a clean tree.
- ``make check-ir ir-reports`` into a folder of its own, once the top's sign-off had written its power
  table: shift 2.32% (VDD) and 2.39% (VSS), a miss; functional 0.34% and
  0.36% (``runs/r37_ir_reports.rst``).

Project checks
--------------

``make -k -j 3 checks``, the command's last step, on r37's final databases:

=====================  ======  ==========================================================
check                  result  r37 figure
=====================  ======  ==========================================================
outline                pass    lane 52.33% utilization; die 8,047.20 x 2,010.96 um, 4:1
                               within 0.84 um
hold-area              pass    hold cells 1.01% of the lane's cell area, 6.76% of the top's
stagger                pass    closest groups 3.296 ns apart at slow (limit 3 ns), span
                               17.48 ns at slow and 7.82 ns at fast
port-clocks            MISS    the lanes' ``clk_shift`` arrivals in capture +0.61 to
                               +1.23 ns from the top's mean (7 rows over 0.6 ns); every
                               other level, mode and corner within budget
flat                   MISS    func setup -2.155 ns at slow (735 endpoints), func hold
                               -0.132 ns at fast (157) and -0.063 ns at slow (2), shift
                               and capture hold -0.084 ns at fast (139 and 144); every
                               other mode and corner passes
ir                     MISS    shift 2.323% (VDD) and 2.389% (VSS) against 2%;
                               functional 0.340% and 0.358%
reset                  pass    9 control outputs known after reset
scan                   pass    every flop shifts through all ten chains (longest 2,970
                               flops), and through the lane's two alone
exceptions             pass    the top's false paths remove 25,453 endpoints, every one a
                               scan flop's data pin or a clock gate's enable under test;
                               the lane's remove none outside those classes
=====================  ======  ==========================================================

The command's summary, ``build/signoff/summary/``::

    lane_build: exit 0 no verdict
    rcc_lane: exit 0 SIGNOFF OPEN rcc_lane (not signed off): 25 passed; open: slack, clocks, electrical; ...
    top_build: exit 0 no verdict
    pelmo_rcc: exit 0 SIGNOFF OPEN pelmo_rcc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical, levels; ...
    pelmo_rcc_levels: exit 0 SIGNOFF PARTIAL pelmo_rcc (not signed off): 0 passed; open: levels; ...
    checks: exit 2 no verdict

The run ended at 20:01, 5 h 26 min after it began, with exit status 1.
Against r36 the fifteen router rounds made the top's build 49 minutes longer
and its sign-off 22 minutes shorter, and the checks at three a time took
25 minutes. ``signoff run --release`` was not run, since neither level
passes.

Not checked: the lock item is not applicable in the clone, which has no
locked limits beside it (CI compares them). The flat func timing and the
port-register clocks are the project's checks on the flow's typical
extraction, not sign-off's corners.
