r41 and r42: the lanes' pin bands, diode rounds, and a timing round on the routed top
=====================================================================================

r39 left the top's route clean in the router and in sign-off's routing item,
with 126 DRC markers and 17 LVS faults at the lanes' edges, one LVS short in
``u_result_merger``, 90 antenna nets and setup at -1.82 ns
(``runs/r39_top_eco.rst``). These runs change only the top's ECO stage and
what follows it, and start from r37's databases as r39 did: each is a clean
clone with r37's ``build/rcc_lane`` and ``build/pelmo_rcc`` copied in, so make
redid the top's ECO stage and everything after it (``flow: inputs of eco
changed`` was the only rebuild). r42 to r42d start from r41's ECO database
in the same way (``flow: inputs of eco_timing changed``). The lane is r37's,
unchanged, and so is its sign-off. Eight threads, but six in r42.

=====  =======  ===================================================================
run    commit   change
=====  =======  ===================================================================
r41    f1e2043  the lanes' pin bands closed for the ECO stage's route; fill kept off
                the pins of ports without wires; r40's diode rounds (merged into
                main as 0d950af)
r42    83ef261  r41, with a second setup repair inside the ECO stage's session
                (branch eco-repair2, stopped)
r42b   adcbd90  r41, then a timing round as a stage of its own (``eco_timing.tcl``):
                slew repair, setup by sizing, hold (branch eco-timing)
r42c   c6fe1a3  r42b without the slew repair (stopped)
r42d   43f0153  r42c without buffer removal
=====  =======  ===================================================================

Cause at the lanes' edges
-------------------------

In r39's DRC report every M2.b and M4.b marker is a pair of edges 0.01 um
apart at a lane's pin edge. At (2257.4, 740.6) um, for example, on
``u_lane1`` (placed FS at the origin, so its pin edge is at y = 740.88 um):

- the lane's own Metal2 (``rcc_lane`` ``6_final.gds``) runs at 0.32 to 0.52 um
  from its edge, from x 2256.86 to 2258.02 um, beside its pins;
- the top's net ``seam_hi_out_data[159]`` (lane pin ``seam_hi_out_data[69]``,
  Metal2 at x 2256.38 to 2256.58 um) has a Metal2 jog at 0.11 to 0.31 um from
  the lane's edge, from x 2256.38 to 2258.98 um (``6_final.def``).

The lane's abstract leaves each pin layer open from the lane's edge up to one
spacing above its pins (0.93 um), so that the top can reach the pins. The
lane's router uses that band too, and the top's router, which sees nothing
there, put its jogs in it. The fill faults (M2Fil.c, M4Fil.c) are the top's
fill a micron from the abstract's obstruction, in the same band.

Changes
-------

**Pin bands.** ``flow/pelmo_rcc/lane_edge.tcl`` puts obstructions of the top's
own over each lane's band on Metal2 and Metal4, all but a column over each
pin of that layer, widened by 0.24 um on each side (the spacing table's value
for wide shapes), so that the top's wire can come down straight onto a pin and
nowhere else in the band. The ECO stage adds them before it routes every wire
again (4,248 rectangles over the four lanes); the final stage takes the fill
out near them with the other blockages, then removes each of them (it stops if
one is missing) before it swaps in the lane's hand-off abstract. A
trial on r39's route database placed the rectangles at x 2253.94 to 2256.14
and 2256.82 to 2259.02 um beside ``seam_hi_out_data[69]``, and removed all
4,248 again.

**Fill at pins without wires.** ``density_fill`` keeps off the wires but not
off a port's pin that has no wire: r40 put Metal3 fill on ``ahb_hprot[0]``, an
input that the top does not use. The final stage now takes out fill within a
micron of such pins (r41: one shape at the top). The lane has 160 such pins and
no fill near them: its final stage run again on r37's ECO database wrote the
same ``6_final.odb``, ``.def`` and ``.v``, byte for byte (its GDS, SPEF and SDC
differ only in their dates).

**Diode rounds.** r40's two diode rounds on the ECO stage's own route
(``runs/r39_top_eco.rst``, section r40).

ECO stage of r41
----------------

From ``logs/5_3_eco.log`` (flow timing at slow on the scaled slow set)::

    antenna diodes: 93 beside the gates in 5_2_eco_antenna_before.txt
    eco: 1920 new or resized cells
    max displacement          389.0 u
    lane edge: 4248 obstructions in the pin bands of the hardened blocks
    eco: 81 antenna nets after the stage's route
    antenna diodes: 84 beside the gates in 5_2_eco_antenna_rerouted.txt
    eco: 3 antenna nets after diode round 1
    antenna diodes: 3 beside the gates in 5_2_eco_antenna.txt
    eco: 1 antenna nets after diode round 2
    test clock balance after the change: clk_fabric -0.029 ns before clk_pixel
    worst slack max -1.86

and from ``logs/6_final.log``::

    fill: 601678 shapes removed within 1.0 um of 4252 blockages
    fill: 1 shapes removed within 1.0 um of 20 pins without wires
    lane edge: 4248 pin band obstructions removed
    finish: 4 instances of rcc_lane on the abstract of build/rcc_lane/rcc_lane.lef

The router's rounds on the stage's route ran as in r39 (35,859 violations in
the first round against r39's 35,723).

Sign-off of r41
---------------

``signoff run signoff/pelmo_rcc.toml -j 2 --record``, then its levels item and
``make -k -j 3 checks``, as ``scripts/signoff.sh`` runs them.

``SIGNOFF FAIL pelmo_rcc (not signed off): 23 passed; failed: drc, lvs;
open: antenna, slack, electrical, levels``. The two failures are::

    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row pelmo_rcc:drc: remove the row
    FAIL  lvs          10 of 11 items passed
            fail pending/*: nothing fails under the pending row pelmo_rcc:lvs: remove the row

DRC and LVS fail only on their pending rows (``nothing fails under the
pending row``), so both are clean, and the rows are removed. The routing item
passes.

==========================  =============================  =============================
item                        r39                            r41
==========================  =============================  =============================
routing                     clean                          clean
antenna                     90 nets                        1 net (``_01167_``, Metal2,
                                                           ratio 307.8, at
                                                           ``u_seam_router.lo_stage_valid[1]``)
LVS                         1 short, 17 lane-edge faults   clean
DRC                         126 markers at lanes' edges    clean
setup, func, slow           -1.82 ns, 773 endpoints,       -1.864 ns, 749 endpoints,
                            TNS -430.2 ns                  TNS -423 ns
setup, shift and capture    -0.20 ns, 3 endpoints          -0.172 ns, 3 endpoints
hold, shift and capture     -0.031 ns, 3 endpoints         -0.031 ns, 2 endpoints
slew at slow                203 pins, worst 1.91 ns        208 pins, worst 1.945 ns
slew at typical, fast       23, 1 pins                     21, 1 pins
capacitance at slow         1 pin, 301.3 fF                1 pin, 305.2 fF
clocks                      pass                           pass
mutants                     pass (survivors 7, 15, 19,     pass (the same survivors)
                            23, control 111)
cell area                   876,919 um²                    877,393 um²
==========================  =============================  =============================

The LVS short in ``u_result_merger`` of r37 and r39 went with the lane-edge
faults. Its cause was not traced before; that it went with them suggests,
but does not show, that the two skid inputs met through a lane's inner
metal at its edge.

The antenna net left is one that two diode rounds did not clear: a diode
went beside the gate in each round, and the check still finds the gate's
Metal2 island over its ratio. Why the diode does not guard it was not traced.

The project's checks on r41 (``make -k -j 3 checks``, the lane's databases
r37's)::

    hold-area: PASS, 0 misses          (top 6.60%, as r39)
    outline: PASS, 0 misses
    stagger: PASS, 0 misses            (closest 3.224 ns at slow, span 17.43 ns)
    port-clocks: FAIL, 7 misses        (lanes' clk_shift in capture +0.62 to +1.24 ns)
    reset: PASS, 9 outputs known after reset
    scan shift: PASS, 10 chains, longest 2970 flops
    flat: FAIL, 6 misses
    exceptions: PASS, 25453 endpoints, 0 outside the allowed classes
    IR FAIL: VDD 2.490%, VSS 2.382%    (shift; functional 0.339% and 0.357%)

==============================  =====================  =====================
flat check (flow extraction)    r39                    r41
==============================  =====================  =====================
func setup, slow                -1.494 ns, 715         -1.502 ns, 712
func hold, fast                 -0.199 ns, 178         -0.201 ns, 175
func hold, slow                 -0.176 ns, 5           -0.182 ns, 8
capture setup, slow             -0.282 ns, 3           -0.260 ns, 3
shift and capture hold, fast    -0.084 ns, 139 / 148   -0.084 ns, 139 / 146
==============================  =====================  =====================

The checks read the same timing as r39's, as they should: r41 changed where
the top's wires meet the lanes, and nothing in its logic.

r42: a second setup repair on the routed top
---------------------------------------------

The ECO stage's setup repair reads the route stage's extraction, and the
stage's own route of every wire costs it again (r39: -1.255 ns before the
route, -1.82 ns after it). Every run below repairs setup again on the
extraction of that route, sizing and swapping pins only (``-skip_buffering
-skip_gate_cloning``), so that every net keeps its extracted parasitics;
repairs hold; legalizes the changed cells with every other cell held; and
lets the router take up the changed nets in an incremental route, followed by
up to two diode rounds.

**r42** put the round inside the ECO stage's session, after its route. The
repair stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_refit.a_weight\[0\]\[20\]$_SDFFCE_PN0P_/Q' ... found route to 2 pins, expected 3

**r42b** made the round a stage of its own on the saved ECO database
(``flow/pelmo_rcc/eco_timing.tcl``, between the ECO stage and the final
stage), with a slew repair first. From ``logs/5_4_eco_timing.log``::

    worst slack max -1.86      (before; tns max -423.64)
    final |  0 | 185 |  0 |  0 | 439 | +0.0% | -0.940 | -158.8 | -11.6 | 42 | u_refit.factor[0][7]/D
    [INFO RSZ-0032] Inserted 43 hold buffers.
    eco timing: 335 new or resized cells
    max displacement          408.0 u
    eco timing: 8 antenna nets after the route
    eco timing: 1 antenna nets after diode round 2
    worst slack max -3.40      (after; tns max -254.88)

The total got better and the worst much worse. A timing report on the
stage's database and its extraction put the worst path from ``rst_pixel_n``
through two ``sg13g2_buf_1`` that the slew repair had added (``fanout18209``
driving 0.372 pF, 1.754 ns, and ``wire18202`` 0.322 pF, 1.265 ns; neither is
in r41's netlist). A buffer's new net has no extracted parasitics, so the
repair judged them on nothing, and their route made them slow. The stage
was stopped during its final stage.

**r42c** left the slew repair out. The setup repair stopped at its first
move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout11840/X'
      and net 'net11838' ... found route to 1 pins, expected 5

The move sequence was ``UnbufferMove SizeUpMove SwapPinsMove``, and the failing
pin drives a buffer's net, so the buffer removal builds its tree from the
global routes, which on this database do not reach every pin (the port nets'
guides are replaced and the detailed router's guide updates are saved).

**r42d** leaves buffer removal out as well (``-skip_buffer_removal``). This
form is in main.

From r42d's ``logs/5_4_eco_timing.log``::

    worst slack max -1.86      (before; tns max -423.64)
    final |  0 | 236 |  0 |  0 | 470 | +0.0% | -0.924 | -157.2 | -11.7 | 43 | u_refit.factor[0][7]/D
    [INFO RSZ-0032] Inserted 42 hold buffers.
    max displacement           52.6 u
    eco timing: 259 new or resized cells
    [INFO DRT-0199]   Number of violations = 0.     (sixth round)
    eco timing: 3 antenna nets after the route
    eco timing: 3 antenna nets after diode round 1
    eco timing: 1 antenna nets after diode round 2
    worst slack max -1.52      (after; tns max -75.32)
    worst slack min 0.05

On the same scaled extraction the flow's worst slack went from -1.86 to
-1.52 ns and its total from -423.6 to -75.3 ns. The route of the changed
nets gave back 0.6 ns of the repair's worst (-0.924 ns predicted) and little
of its total.

Sign-off of r42d ran its timing and routing items
(``signoff run signoff/pelmo_rcc.toml --only slack,electrical,clocks,antenna,routing
-j 3`` with its own ``--out``), with main's pending rows at r41::

    OPEN  antenna      0 of 1 items passed
    PASS  routing      6 of 6 items passed
    OPEN  slack        62 of 63 items passed
            fail setup/func/slow_1p08V_125C: -1.5185 ns (at least 0), u_refit.a_weight[0][13]
              to u_refit.factor[0][7]; 244 of 11911 endpoints miss, by 75.59 ns in all
    OPEN  electrical   19 of 28 items passed
            fail slew/func/slow_1p08V_125C: 178 pins over; worst u_lane2/clk 1.789 ns, wire12438/A 1.741 ns
    PASS  clocks       18 of 18 items passed

==========================  =============================  =============================
item (sign-off)             r41                            r42d
==========================  =============================  =============================
setup, func, slow           -1.864 ns, 749 endpoints,      -1.519 ns, 244 endpoints,
                            TNS -423 ns                    TNS -75.6 ns
  from the reset stage      594 endpoints, worst -1.498    48 endpoints, worst -0.264
setup, shift and capture    -0.172 ns, 3 endpoints         pass
hold, every mode            -0.031 ns, 2 endpoints         pass
                            (shift and capture, fast)
slew at slow, typical,      208, 21, 1 pins                178, 5, 1 pins
fast
capacitance at slow         1 pin, 305.2 fF                pass
antenna                     1 net                          1 net (the same)
routing, clocks             pass                           pass
==========================  =============================  =============================

180 of r42d's 244 endpoints start in the refit prediction
(``u_refit.a_weight``, ``lane_valid`` and ``pending``), and all of its worst
paths do. ``u_lane2/clk`` was at 1.789 ns at slow in r41 too. DRC and LVS of
r42d ran beside them (``--only lvs,drc -j 2``, own ``--out``)::

    PASS  lvs          10 of 10 items passed, 2126 s
    PASS  drc          3 of 3 items passed, 2741 s

The bench, mutants, equivalence, gate simulation, power, IR and the other
items were not run on r42d, nor the project's checks. Its netlist differs
from r41's by sizing, pin swaps, 42 hold buffers and diodes. The timing
round is in main from fcbd10b.

Open
----

- Setup: the refit prediction (``u_refit.a_weight`` to ``u_refit.factor``) and
  the reset stage for the top (594 of r41's 749 endpoints, and 617 of r39's 773, start at
  ``u_pixel_reset.top_stage_n``).
- Slew and capacitance after the route: no repair with extracted parasitics on
  new nets exists in the flow yet.
- One antenna net.
