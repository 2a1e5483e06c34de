r38 and r39: the top's ECO stage on r37's route
================================================

Release 1.0 (r37) left the top with 832 router faults, about 19,700
minimum-area faults in sign-off's rule check, 108 antenna nets and setup at
-2.94 ns. These two runs change only the top's ECO stage
(``flow/pelmo_rcc/eco.tcl``) and start from r37's databases: each is a clean
clone with r37's ``build/rcc_lane`` and ``build/pelmo_rcc`` copied in, so
make redid the top's ECO stage and everything after it, and nothing before
(``flow: inputs of eco changed`` was the only rebuild). The lane is r37's,
unchanged, and its sign-off is r37's (r38 ran it again and got the same
verdict, 25 passed, open on slack, clocks and electrical). Eight threads.

=====  =======  =================================================================
run    commit   ECO stage
=====  =======  =================================================================
r37    90eaa56  release 1.0
r38    cf579eb  setup repair, scaled parasitics, extraction on a copy
r39    de7f3d8  r38, plus diodes at the route's antenna gates and straight
                port-net guides over the lanes
=====  =======  =================================================================

Causes and changes
------------------

**Minimum-area faults.** Extraction deletes the router's patches from the
wires that it reads. On r37's ``5_route.odb`` a probe counted 89,160 patch
rectangles in the nets' wires before ``extract_parasitics`` and none after.
The ECO stage extracted its own route and then wrote its database, so every
top since r35 went to sign-off without its patches. Each extraction now runs
in an OpenROAD session of its own on a copy (``eco_extract.tcl``).

**Setup.** The ECO stage repaired slew and hold but no setup, and the top's
last setup repair was the tree stage's on the placement estimate
(``runs/r36_eco_setup_probe.rst``). The stage now runs ``repair_timing
-setup`` (every violating endpoint, ten passes) between design and hold
repair. The parasitics it reads are sign-off's: a slow set with 1.12 times
the extracted capacitance and a fast set with 0.88 times, written by
``adjust_rc`` on an extraction of their own.

**Port nets.** The global router's congestion rounds step about 90 of the
199 north and south port nets sideways over the lanes, where TopMetal1 is the
only routing layer (``runs/r36_port_tracks.rst``), and the detailed router
could only draw those steps as TopMetal1 jogs across the lanes' straps.
``port_guides.tcl`` now replaces each port net's guides before the stage's
route: the pin's TopMetal1 gcell column down to the spine's outermost gcell
row, and in the spine one box on Metal2 to TopMetal1 around that row's gcell
and the net's cell pins, with Metal1 at each cell pin. On r37's ECO database
this turned 94 nets straight; in r39 it turned 90.

**Antennas.** The lib stage's ``repair_antennas`` stops on the top's overflow
(GRT-0232), in trials on r37's databases both with and without an
incremental route open. The stage now puts an ``sg13g2_antennanp`` beside
each gate that the check on the route stage's wires found over its ratio (93
diodes for 92 nets in r39), inside its own incremental route.

ECO stage
---------

From ``logs/5_3_eco.log`` (flow timing at slow on the scaled slow set; r37's
column on the nominal set)::

    r39: test clock balance on the extraction: clk_fabric 1.276 ns before clk_pixel
    r39: worst slack max -2.54
    r39: antenna diodes: 93 beside the gates in 5_2_eco_antenna_before.txt
    r39: final |  0 |  872 |  0 |  0 |  508 | +0.0% | -1.255 | -196.7 | -20.7 | 83 | u_refit.factor[0][7]/D
    r39: eco: 1920 new or resized cells
    r39: port guides: 199 nets straight over the lanes, 90 of them had stepped sideways there
    r39: [INFO DRT-0199]   Number of violations = 0.
    r39: eco: 90 antenna nets after the stage's route
    r39: test clock balance after the change: clk_fabric -0.030 ns before clk_pixel
    r39: worst slack max -1.82

==============================  ==============  ==============  ==============
item                            r37             r38             r39
==============================  ==============  ==============  ==============
gap before, delay cells added   1.171 ns, 2     1.276 ns, 2     1.276 ns, 2
setup repair (WNS, TNS)         none            -1.255, -196.7  -1.255, -196.7
cells new or resized            890             1,823           1,920
router faults after the stage   832             804             0
  of them TopMetal1             827             800             0
router rounds, time             15, 44 min      15, 44 min      10, 77 min
gap left                        -0.146 ns       -0.025 ns       -0.030 ns
flow setup after the route      -2.16 ns        -1.79 ns        -1.82 ns
==============================  ==============  ==============  ==============

In r39 the router's seventh round met 90 violations and switched to its
guide-tile mode; that round took 43 minutes on three workers and left 20,
and the tenth left none. The flow's slack after the route is on the scaled
set in r38 and r39, and on the nominal set in r37.

Sign-off of the top
-------------------

r38's sign-off was stopped after its antenna, placement, LVS and DRC items,
once r39's route was known to be clean: antenna 130 nets, LVS 4 shorts and 20
faults at the lanes' edges, DRC 64 M2.b, 5 M2Fil.c, 2 M3Fil.c, 31 M4.b, 22
M4Fil.c and 15 TM1.b. r39 ran ``signoff run signoff/pelmo_rcc.toml -j 2
--record``, then its levels item and ``make -k -j 3 checks``, as
``scripts/signoff.sh`` runs them.

``SIGNOFF FAIL pelmo_rcc (not signed off): 22 passed; failed: routing; open:
antenna, drc, lvs, slack, electrical, levels``. The one failure is::

    FAIL  routing      6 of 7 items passed, 5029 s
            fail pending/*: nothing fails under the pending row pelmo_rcc:routing: remove the row

so the route passes sign-off's rule check, and the row is removed from
``signoff/pending``. The routing item run again alone with the row removed
(``signoff run signoff/pelmo_rcc.toml --only routing -j 2`` with its own
``--out``) passed, 1 of 1.

==========================  =============================  =============================
item                        r37                            r39
==========================  =============================  =============================
routing                     817 TopMetal1 shorts, about    clean
                            19,700 minimum-area faults
antenna                     108 nets                       90 nets
LVS                         3 shorts, 19 lane-edge faults  1 short, 17 lane-edge faults
DRC                         149 markers                    126 markers: M2.b 69, M4.b 28,
                                                           M4Fil.c 22, M2Fil.c 7
setup, func, slow           -2.94 ns, 487 endpoints,       -1.82 ns, 773 endpoints,
                            TNS -409.8 ns                  TNS -430.2 ns
setup, shift and capture    pass                           -0.20 ns, 3 endpoints
hold, shift and capture     -0.031 ns, 2 endpoints         -0.031 ns, 3 endpoints
slew at slow                164 pins, worst 2.02 ns        203 pins, worst 1.91 ns
capacitance at slow         1 pin, 319 fF                  1 pin, 301.3 fF
clocks                      pass                           pass
mutants                     pass (survivors 7, 15, 19,     pass (the same survivors)
                            23, control 111)
cell area                   871,255 um²                    876,919 um²
==========================  =============================  =============================

Bench (17 of 17), coverage, equivalence, crossings, placement, grid, power,
IR, macros, parasitics, corners, gate simulation and the constraint items
pass in r39 as in r37.

The project's checks on r39 (``make -k -j 3 checks``, the lane's databases
r37's)::

    hold-area: PASS, 0 misses          (top 6.60%, r37 6.76%)
    outline: PASS, 0 misses
    stagger: PASS, 0 misses            (closest 3.222 ns at slow, span 17.42 ns)
    port-clocks: FAIL, 7 misses        (lanes' clk_shift in capture +0.62 to +1.24 ns)
    reset: PASS, 9 outputs known after reset
    scan shift: PASS, 10 chains, longest 2970 flops
    flat: FAIL, 6 misses
    exceptions: PASS, 25453 endpoints, 0 outside the allowed classes
    IR FAIL: VDD 2.492%, VSS 2.379%    (shift; functional 0.339% and 0.357%)

==============================  =====================  =====================
flat check (flow extraction)    r37                    r39
==============================  =====================  =====================
func setup, slow                -2.155 ns, 735         -1.494 ns, 715
func hold, fast                 -0.132 ns, 157         -0.199 ns, 178
func hold, slow                 -0.063 ns, 2           -0.176 ns, 5
capture setup, slow             +0.386 ns              -0.282 ns, 3
shift and capture hold, fast    -0.084 ns, 139 / 144   -0.084 ns, 139 / 148
==============================  =====================  =====================

Reading
-------

The route is the change that counts. The router's faults went from 832 to
none, sign-off's TopMetal1 shorts and the minimum-area faults are gone
(the routing item is clean), the LVS shorts from 3 to 1, and DRC from 149 to 126 markers.
What DRC still finds lies at the lanes' edges, where the top's wires reach
0.3 um into a lane: M2.b and M4.b pairs 0.01 um apart at y = 740.56 and
1,270.40 um, between the top's shape at a lane pin and the lane's own metal
under it, which the lane's abstract does not show (the lane's pins are
0.72 um deep; the lanes are black boxes in the top's DRC). The 17 LVS faults
at the lanes' edges are the same class. The one LVS short left joins two
skid inputs of ``u_result_merger`` (``_78721_/B_N`` and ``_78734_/B_N``), as
in r37, in a route that the router reports clean; its cause was not traced.

Setup improved at its worst and worsened in sum. The repair took the flow's
slack to -1.255 ns before the route, but the route and the legalization of
1,920 changed cells cost it again (-1.82 ns on the same scaled set after the
route). The legalizer held every other cell, and some changed cells moved
far (``max displacement 389.0 u`` in the log). New misses start at the
reset tree (``u_pixel_reset.top_stage_n`` into ``u_refit.lane_sample``,
-0.92 ns, 162 endpoints, and ``rst_pixel_n`` into ``u_refit.factor`` in
shift and capture, -0.20 ns) and the register file's ``spot_point``; r37's
arbiter path is no longer among the worst. Slew after the route is worse
than r37 in count (203 pins) and better at its worst (1.91 ns): the repair
ran on the wires before the reroute, and nothing repairs after it.

The antenna diodes cleared 88 of the 92 nets that the route stage's check
found, but routing every wire again made 86 others.

r40: diode rounds on the stage's own route
------------------------------------------

Branch ``top-eco`` (commit 04ce449, not merged) adds up to two diode rounds
after the stage's route, each in an incremental route of its own, with the
port guides made straight again after it. r40 built it in the same way as
r39, from r37's databases, and ran as far as r39 to the same clean route
with 90 antenna nets. Then::

    antenna diodes: 93 beside the gates in 5_2_eco_antenna_rerouted.txt
    port guides: 199 nets straight over the lanes, 12 of them had stepped sideways there
    [INFO DRT-0199]   Number of violations = 0.     (round 1, 19 min)
    eco: 7 antenna nets after diode round 1
    eco: 0 antenna nets after diode round 2
    test clock balance after the change: clk_fabric -0.029 ns before clk_pixel
    worst slack max -1.82

Only the antenna, routing and LVS items were signed off, with r39's pending
rows (``signoff run --only antenna,routing,lvs -j 3``)::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row pelmo_rcc:antenna: remove the row
    FAIL  routing      5 of 6 items passed
            fail shorts: 1 shorts: ahb_hprot[0] to metal fill on Metal3 at 0.360 1250.340 um
    OPEN  lvs          8 of 10 items passed
            fail macro/rcc_lane: 17 faults at the macro's edge ...
            fail shorts: 1 shorts: u_result_merger.g_lane[0].u_skid.in_data[4] ... with ...in_data[2]

(LVS as in r39.)

So no net breaks an antenna rule in r40. Its route has a short that r39's
did not: the west input ``ahb_hprot[0]`` touches Metal3 fill by its pin at
the die's edge. The final stage takes fill out only near the level's own
blockages, not near its pins, so this depends on where the router ends a
port's wire. The branch needs a keep-out for fill at the pins (in
``flow/lib/finish.tcl``, which the lane shares) before it can be merged, and
its timing, DRC and the rest were not signed off.

Open
----

- The lanes' edges (DRC 126, LVS 17): the top needs the lane's metal under its
  pins in the abstract, or a keep-out of its own there. Either change rebuilds
  the top from its floorplan.
- Timing after the ECO's route: legalize with the cells near each changed cell
  free, as the lane study proposed (``runs/r34_lane_eco.rst``), and repair
  once more on the route's own extraction.
- Antennas: the diode rounds on the stage's own route (branch ``top-eco``,
  r40), with a fill keep-out at the pins.
- Not checked here: the flat timing and port-clock figures come from the
  project's checks on r39 (below), not from sign-off.
