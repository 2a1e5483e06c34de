r35: refit engine, new grid and pins, the top's ECO on the extraction
=====================================================================

Run r35 builds both levels in the main checkout at eight threads a level.
The lane comes from the scripts of commit 1a115c6 (new power grid and pins),
from the floorplan on, since its RTL is unchanged. The top comes from the
RTL and scripts of a69f149: the refit engine's carry-save restructure, the
AHB slave's reset synchronizer, the top's grid with seven via columns a strap,
pins in gcell columns clear of the lanes' straps, no repair on the global
route, and the ECO stage that balances the test clocks on the extraction. The
lane's scripts changed after 1a115c6 only where the lane does not run them
(the edge port buffers in ``flow/lib/place.tcl``).

Lane
----

``signoff run signoff/rcc_lane.toml -j 4 --record`` (beside the top's build)
gave SIGNOFF FAIL: antennas fail, slack, electrical and clocks stay open, and
everything else passes, DRC, LVS, routing and IR among them.

====================  ==========================  ==========================
figure                r34                         r35
====================  ==========================  ==========================
setup, slow, func     -1.85 ns, 593 endpoints     -1.57 ns, 592 endpoints
hold, fast, func      -0.091 ns                   -0.061 ns, 28 endpoints
setup, shift          -0.22 ns                    -0.29 ns, 2 endpoints
slew, slow            165 pins, worst 1.94 ns     406 pins, worst 3.34 ns
capacitance           5 SRAM outputs over 64 fF   11 pins over 300 fF
fanout                32 and 16 (gated roots)     32 and 16 (same roots)
clock slew, typical   345.5 ps, 16 pins           296.5 ps, 18 pins
antennas              none                        2 nets, ratio 332 and 504
IR, shift             pass                        pass (check_ir: 0.47%)
====================  ==========================  ==========================

The two antenna nets are Metal3 at output port buffers (``output7348/A`` and
``output7423/A``), left after the ECO stage's three diode rounds. The slew
misses grew with the new grid and pins and were not analysed in this run.

Top
---

IR at placement
~~~~~~~~~~~~~~~

``scripts/check_ir.py`` on the placed top (``3_place.odb``, placement
estimate) and the final lane, shift workload at 1.25 times: the top's own
drop 20.8 mV on VDD and 21.7 mV on VSS (2.17% and 2.26% against the 2.0%
limit, with the lanes at 4.4 mV at their pins), the lane 0.47% and 0.45%.
r34's final databases gave 9.47% and 9.51%. The trial of the new grid on r34's
placed databases gave 1.93% and 2.05% with full via stacks under each
TopMetal1 strap; seven columns a strap cost about 0.2 points and gave the
spine its Metal2 and Metal4 back.

Global route
~~~~~~~~~~~~

The first global route left 2,771 overflow (Metal5 2,614, Metal3 157; r34:
3,270). The spine is nearly clear: 334 gcells over capacity there, against
736. Over the lanes 2,215 gcells overflow, 2,207 of them on stream and result
port nets within 300 um of the die's edge, so the port nets still turn
sideways there. A global-route trial on r35's tree database with every edge
port buffer narrower than 4 um fixed in its pin's gcell column and the rest
legalized around them gave 2,868, so in the whole design the buffers' columns
are not the cause either (the same buffers fixed stopped the place stage's
repairs, RSZ-3006 and ODB-0373, and are left PLACED).

With no repair on the global route (its setup repair aborted OpenROAD on an
assertion in ``repairSetup`` at its first move, and with no moves allowed it
made no progress in ten minutes), the stage's figures on the global-route
estimate were setup -1.82 ns and hold -0.30 ns. Detailed routing left 10,967
violations after its two rounds (r34: 16,818).

ECO on the extraction
~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/pelmo_rcc/eco.tcl``) ran for the first time in a build.
On the nominal extraction of the route it measured the fabric tree's
``clk_shift`` registers 1.115 ns before the pixel tree's in capture, and the
chain's routed delay cells at 0.603 ns each, so it put a ``sg13g2_buf_4`` on
the port net and two delay cells at the fabric mux. Slew repair (20% margins)
found 669 pins and inserted 379 buffers, and hold repair put 211 hold buffers
on 244 endpoints. Every signal wire was then routed again on the guides (two
rounds, 12,000 violations left), and the stage extracted again:

====================================  ==============  ==============
flow's own figures, nominal extract   before the ECO  after the ECO
====================================  ==============  ==============
fabric tree before the pixel tree     1.115 ns        -0.194 ns
setup, worst                          -1.99 ns        -1.93 ns
hold, worst                           -0.77 ns        -0.03 ns
router violations                     10,967          12,000
====================================  ==============  ==============

Two trials of the stage on r34's route came first. With the count taken from
the timer's estimate on the new nets (three cells) the fabric tree came out
0.59 and 0.63 ns late, so the count now follows the extracted cell delay. The
router stopped on non-orthogonal wires of the first route at the lanes' edges
(DRT-1010) when it kept the existing wires, which is why the stage routes
every signal wire again.

Sign-off
~~~~~~~~

The top was signed off in parts, not in one recorded run, so that the parts
could run side by side and end within the session: the function checks on the
RTL (``--only lock,design,bench,coverage,mutants -j 3``, during the top's
build), the rest of the command's checks on the final database (``-j 6``),
and DRC and LVS each as a run of its own (``-j 1``). ``runs/signoff.csv``
keeps r34's top record for that reason. The goals item errs in the second
part only because that part holds no bench run.

====================  ==========================  ===========================
figure (sign-off)     r34                         r35
====================  ==========================  ===========================
setup, slow, func     -2.58 ns, 386 endpoints     -2.48 ns, 581 endpoints
hold, fast, func      -0.079 ns, 13 endpoints     pass
hold, slow, shift     -0.79 ns, 237 endpoints     pass
hold, fast, shift     pass                        -0.043 ns, 5 endpoints
setup, slow, shift    pass                        -0.57 ns, 18 endpoints
port skew, clk_shift  1.45 ns (limit 0.6)         pass, clocks item clean
slew, slow            61 pins, worst 1.26 ns      168 pins, worst 2.26 ns
antennas              61 nets, ratio 607          100 nets, ratio 5,489
routing rules         16,818 router violations    Min_Area 19,668, shorts
                                                  2,323, spacing 2,402
LVS                   1,296 shorts, 42 at lanes   1,313 shorts, 19 at lanes
DRC (main rules)      2,344 markers               2,136 markers
IR (command)          pass                        pass
power                 180.5 mW                    180.6 mW
====================  ==========================  ===========================

Bench 17 of 17, coverage, mutants (26 of 30, control 19 of 20, survivors 7,
15, 19, 23 and control 111, the r34 survivors under the new draw's numbers),
netlist simulation 24 of 24, size, structure, equivalence, the RTL check,
crossings, placement, macros, grid, power, the command's IR, corners,
parasitics, SDC, constraints and exceptions pass. The refit prediction gained
0.10 ns on the route against r34's engine, far less than the 0.9 ns of the
synthesis-level estimate, and more endpoints miss; the engine's registers
were not looked at on this layout.

The project's checks on r35's final databases: outline, hold area, stagger,
reset, scan shift and the exception proof pass. Port-register clocks miss
only at the lanes: the top's own ``clk_shift`` registers now spread 0.69 ns
at slow (worst 0.43 ns from their mean, r34: 1.67 ns), but the lanes' clock
pins in capture stand 0.86 to 1.40 ns after the top's mean at slow, since
the lanes' balance against the top is still struck on the placement
estimate. IR with the kit's resistances: functional 0.34% and 0.36%, shift
2.35% and 2.40% against 2.0% (727 mW; r34: 9.47% and 9.51%). Flat timing was
not run.

Not done in this run: a whole recorded run of the top, the lane's ECO (a
study on r34's lane is in ``runs/r34_lane_eco.rst``), repair of the slew
misses that the ECO's rerouting left, the lanes' test-clock balance on the
extraction, and a fix for the port nets' turns over the lanes.

IR maps
-------

``runs/pelmo_rcc_ir_r35_shift_vdd.png``, ``..._shift_vss.png``,
``..._functional_vdd.png`` and ``..._functional_vss.png`` are drawn by
``scripts/ir_map.py`` from the voltage tables of ``make check-ir`` on r35's
final databases (the top's own cells; the lanes are black), red at each
table's worst drop: 22.6 and 23.0 mV in shift, 3.3 and 3.5 mV in the
functional workload, in the middle of the spine beside the refit engine.
