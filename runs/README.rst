Runs
====

One row a run that decided something. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.3 ns setup uncertainty, from the placement estimate
unless the stage says otherwise. ``signoff.csv`` is written by the sign-off
command itself (``signoff run --record``) and holds the figures of the last
recorded whole run of each level.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL / flow commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um²)
   * - r00
     - rcc_lane
     - before 28868ce
     - placement, no setup repair
     - -6.42
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - r01
     - rcc_lane
     - 28868ce / ff3bff3
     - placement with setup repair
     - -2.61
     - -219.93
     - not run
     - not run
     - not run
     - 847,904
   * - r02a
     - rcc_lane
     - bf15c8a / bf15c8a
     - placement with setup repair
     - -4.41
     - -2739.54
     - not run
     - not run
     - not run
     - 918,001
   * - r02b
     - rcc_lane
     - bf15c8a / ac06601
     - placement with setup repair
     - -2.44
     - -204.98
     - not run
     - not run
     - not run
     - 915,799
   * - r03a
     - pelmo_rcc
     - ff3bff3 / 13a0d99 (test-net setting of 3c0349f)
     - global placement; detailed placement failed
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 482,073 synthesized
   * - r03b
     - pelmo_rcc
     - 13a0d99 / 3c0349f
     - floorplan; grid check failed
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 484,577 synthesized
   * - r04
     - rcc_lane
     - cc88464 / cc88464
     - placement with setup repair
     - -4.04
     - -124.12
     - not run
     - not run
     - not run
     - 915,800
   * - r03c
     - pelmo_rcc
     - 13a0d99 / 903b84e
     - global placement; setup repair stopped (-18.83 ns before repair)
     - -18.83 (before repair)
     - -1467.3 (before repair)
     - not run
     - not run
     - not run
     - 484,577 synthesized
   * - r05
     - rcc_lane
     - c6db062 / 8f16098
     - clock tree and repair; global route overflowed
     - -0.086 (-1.25 placed)
     - -0.5 (-27.99 placed)
     - +0.05 (estimate)
     - 2,066 gcells, south edge at the pins
     - not run
     - 2,028,772 with SRAMs
   * - r06
     - rcc_lane
     - 57b10b4 / 57b10b4
     - global route overflowed (pins in the east half, placed after the cells)
     - -0.01
     - 0.0
     - +0.05 (estimate)
     - 18,293 gcells after 3 rounds, x 1,800 to 2,600 at the pins
     - not run
     - not recorded
   * - r07
     - pelmo_rcc
     - 57b10b4 (refit inputs registered) / 4a4e166
     - design repair after global placement, 219 um spine
     - -9.10 after design repair
     - -1,947.2 after design repair
     - not run
     - not run
     - not run
     - 883,397 of 996,933 free (89%)
   * - r08
     - rcc_lane
     - 57b10b4 / 8eb9e66
     - clock tree, repair and global route (pins on the whole south edge)
     - 0.00
     - 0.00
     - +0.05 (estimate)
     - 37 gcells after 3 rounds
     - see r08 record
     - 2,028,772 with SRAMs
   * - r09
     - pelmo_rcc
     - 57b10b4 / 482ed29
     - placement with setup repair, 317.52 um spine
     - -9.42
     - -22,234.47
     - not run
     - not run
     - not run
     - 832,000 of the spine (about 35%; 12,254,708 with the lanes)
   * - r10
     - rcc_lane
     - 57b10b4 / 55b4538
     - global route, antennas and filler; detailed route started
     - -1.49 at global route
     - -70.85 at global route
     - -1.06 at global route (TNS -30.28)
     - 38 gcells, at most 2 on a layer
     - not run
     - 2,029,153 with SRAMs
   * - r11
     - pelmo_rcc
     - 57b10b4 / 8786da3
     - clock tree and repair
     - -15.83 (estimate)
     - -18,319.29 (estimate)
     - +0.05 (estimate)
     - not run
     - not run
     - 12,396,467 with the lanes
   * - r12
     - rcc_lane
     - 57b10b4 / 9eda8f2
     - detailed route, 5 rounds
     - not extracted
     - not extracted
     - not extracted
     - routed: 8 DRC violations (7 shorts, 1 Metal spacing), 21 antenna nets
     - 8 (router's own count)
     - 2,029,153 with SRAMs
   * - r13
     - rcc_lane
     - 57b10b4 / 0f9ff49
     - empty ECO, metal fill, netlist, extraction (OpenRCX, one typical model)
     - -4.98 (extracted)
     - -332.68 (extracted)
     - -0.56 (extracted, TNS -9.59)
     - as r12
     - as r12
     - 2,029,153 with SRAMs
   * - r14
     - rcc_lane
     - 57b10b4 / 4fce89a
     - whole sign-off of the r13 database (record r14)
     - -6.28 (sign-off, slow)
     - -617.7 (sign-off, slow)
     - -0.51 (sign-off, fast; TNS -6.50)
     - as r12
     - 15 Metal2 (M2.a, M2.b) at the south-edge straps; LVS 3 shorts
     - 972,710 (sign-off figure)
   * - r15
     - rcc_lane
     - 57b10b4 / a8dd268
     - rebuilt from the floorplan: repair on the route, pins clear of the straps, no clock spacing rule; sign-off stopped before DRC (record r16)
     - -3.17 (sign-off, slow)
     - -456.9 (sign-off, slow)
     - -0.074 (sign-off, fast)
     - 36 gcells
     - 1 router violation, 19 antenna nets; LVS clean
     - 979,288 (sign-off figure)
   * - r16
     - rcc_lane
     - 57b10b4 / 80d4dc0
     - ECO (diodes, router on changed nets), whole sign-off with --record (record r16)
     - -3.16 (sign-off, slow)
     - -454.2 (sign-off, slow)
     - -0.074 (sign-off, fast; 48 endpoints)
     - 36 gcells
     - clean (DRC, LVS, routing, antennas)
     - 979,288 (sign-off figure)
   * - r17
     - pelmo_rcc
     - 0cd7304 / 80d4dc0
     - tree, repair, global route with 10 rounds, detailed route stopped (DRT-0073) (record r17)
     - -8.22 after the tree (estimate); -13.17 on the route, no repair
     - -19,000.71 (estimate)
     - -0.54 (estimate); -1.35 on the route
     - 224,000 gcells, Metal3 110%
     - not reached
     - not recorded
   * - r18
     - pelmo_rcc
     - 0cd7304 / d20b80c
     - as r17 with pins reachable on Metal2, 30% Metal3 reserve, no test_mode setup paths; detailed route stopped on the Metal4 pins (record r17)
     - -2.55 after the tree (estimate); -4.43 on the route, no repair
     - -605.70 (estimate)
     - -1.57 (estimate, capture); -2.46 on the route
     - 168,536 gcells, Metal3 91%
     - not reached
     - not recorded
   * - r19
     - rcc_lane
     - 0cd7304 / c014acc
     - rebuilt from the floorplan with 50% slew and capacitance margins and a 0.5 ns setup margin on the route; ECO, whole sign-off with --record (record r19)
     - -2.20 (sign-off, slow; 289 endpoints)
     - -210.4 (sign-off, slow)
     - -0.077 (sign-off, fast; 62 endpoints)
     - not recorded
     - clean (DRC, LVS, routing, antennas)
     - 984,120 (sign-off figure)
   * - r20
     - pelmo_rcc
     - 0cd7304 / c014acc
     - as r18 with the lane pins open in the abstract; detailed route, three rounds (record r21)
     - -2.55 after the tree (estimate)
     - -605.70 (estimate)
     - -1.57 (estimate, capture)
     - 168,536 gcells, Metal3 91%
     - 444,956 router violations after three rounds
     - not recorded
   * - r22
     - rcc_lane
     - 0cd7304 / trial, not committed
     - timing repair on the extracted r19 route, in a scratch folder; stopped in the router (record r19)
     - -1.38 before the repair (own extraction)
     - -72.56 before the repair (own extraction)
     - -0.10 before the repair; 446 hold buffers added
     - not recorded
     - 990 router violations after nine rounds, stalled
     - not recorded
   * - r21
     - pelmo_rcc
     - 6e1bcd9 / ff2699f, ECO of eec1990
     - refit update with its own factor registers; clk_shift delayed into the fabric tree; density 0.50; detailed route, two rounds; ECO stage stopped in antenna repair (record r21)
     - -4.10 after the tree (estimate); -6.36 on the route, no repair
     - -383.93 after the tree (estimate); -1,577.66 on the route
     - -0.03 after the tree (estimate, TNS -0.07); -1.26 on the route
     - 192,028 gcells, Metal3 100.6%
     - 429,203 router violations after two rounds; 133 antenna nets
     - not recorded
   * - r23
     - pelmo_rcc
     - 6e1bcd9 / r21's route, ECO and finish of 7b46c84
     - r21's route taken to GDS with the antennas left to sign-off; whole sign-off at 07ff37b plus the crossing and unread-input entries of 7b46c84; make checks across both levels on r19's lane (record r23)
     - -6.46 (sign-off, slow, func; 1,090 endpoints)
     - -1,665 (sign-off, slow, func)
     - -0.45 at slow, -0.30 at fast (sign-off, func; 628 endpoints at fast)
     - 192,028 gcells (r21)
     - not finished when this row was written (router: 429,203)
     - 941,365 (top cells)
   * - r24
     - rcc_lane
     - 0cd7304 (lane) / 7b46c84
     - lane pins gathered at the root end, 25.5% growth, 378 um planned spine; to GDS and views; whole sign-off with --record at 088fbd4 (record r24)
     - -2.04 (sign-off, slow; 221 endpoints)
     - -68.3 (sign-off, slow)
     - -0.031 (sign-off, fast; 18 endpoints)
     - 0 gcells
     - clean; 1 Metal2 short (routing, LVS), 1 antenna net
     - 994,239 (sign-off figure), 51.79%
   * - r24
     - pelmo_rcc
     - 6e1bcd9 / 7b46c84 (floorplan), 7aff706 (placement on)
     - top on the r24 lane: floorplan to GDS, route two rounds, antennas left to sign-off; sign-off without DRC (record r24)
     - -4.01 after the tree (estimate); -5.06 on the final extraction (flow)
     - -2,347.80 after the tree (estimate, mostly scan_en in the flow SDC); -1,161.77 final (flow)
     - -0.03 after the tree (estimate); -0.64 final (flow)
     - 79,086 gcells, Metal3 65.7%
     - 120,270 router violations after two rounds; 130 antenna nets
     - not recorded
   * - r25
     - pelmo_rcc
     - 6e1bcd9 / 893319d
     - as r24's top with the spine's edge rows removed; floorplan to global route (record r24)
     - -3.77 after the tree (estimate)
     - -1,311.44 after the tree (estimate)
     - -0.05 after the tree (estimate)
     - 79,815 gcells, Metal3 66.7%
     - not run
     - not recorded
   * - r26
     - rcc_lane
     - d194291 / 4f2fc51
     - lane for a 540 um planned spine (4,003.68 x 740.88 um), bottom row removed, placed with cell padding; stopped after detailed route (record r27)
     - -1.62 at global route (estimate)
     - -12.01 at global route (estimate)
     - -0.14 at global route (estimate)
     - 6,072 gcells
     - 4,045 router violations after six rounds
     - not recorded
   * - r27
     - rcc_lane
     - d194291 / bb18077
     - as r26, placed without cell padding; to GDS and views; whole sign-off with --record at bb18077 (record r27)
     - -1.85 (sign-off, slow, func; 593 endpoints)
     - -183 (sign-off, slow, func)
     - -0.091 (sign-off, fast; 137 endpoints)
     - 75 gcells
     - clean (sign-off drc, 2,779 s); 0 router violations, 0 antenna nets after the ECO stage
     - 1,000,727 (sign-off figure), 52.40%
   * - r27
     - pelmo_rcc
     - d194291 / 4f2fc51 (placed on r26's tree-stage lane views), bb18077 (route settings)
     - 529 um spine, refit engine fenced for global placement, test nets split, stagger outputs buffered; ten congestion rounds, two router rounds, no repair on the route; GDS with r27's lane; sign-off without DRC (record r27)
     - -2.78 (sign-off, slow, func; 635 endpoints)
     - -591.8 (sign-off, slow, func)
     - -0.29 at fast (func); -1.08 in capture at slow (sign-off)
     - 14,540 gcells (30 rounds: 24,964)
     - 20,628 router violations after two rounds; 81 antenna nets; DRC not run
     - 908,641 (top cells)
   * - r28
     - pelmo_rcc
     - d194291 / 57536ff
     - TopMetal1 tracks at 3.28 um, pins 1.64 um from the lanes' straps; stopped after global route (record r28)
     - not recorded
     - not recorded
     - not run
     - 14,896 gcells (TopMetal1 blocked over the lanes by the router)
     - not run
     - not recorded
   * - r29
     - pelmo_rcc
     - d194291 / 75183cb
     - the lane's Metal5 obstruction as the top's own; stopped after global route (record r28)
     - not recorded
     - not recorded
     - not run
     - 7,446 gcells
     - not run
     - not recorded
   * - r30
     - pelmo_rcc
     - d194291 / ea53378, Metal3 reserve 0.15 (not committed)
     - stream pins on every other track; stopped after global route (record r28)
     - not recorded
     - not recorded
     - not run
     - 3,202 gcells (30 rounds in a trial: 3,294)
     - not run
     - not recorded
   * - r31
     - both
     - d194291 / 75183cb to 659b539 (record r31)
     - make signoff in a clean clone: the lane to GDS and views (as r27); the top stopped in its global-route stage (GRT-0267 after the chain removal), then resumed from that stage at 659b539
     - top: -1.38 after the tree, -1.95 after the repair on the global route
     - top: -77.9 after the tree
     - top: 0.04 after the tree (estimate)
     - lane 75 gcells; top 7,681 gcells
     - lane: 0 router violations, 0 antenna nets after the ECO stage
     - top: 12,732,951 um² design area after the tree (79%, lanes included)
   * - r32
     - pelmo_rcc
     - d194291 / 659b539, then 8c7f672 (record r31)
     - r31's top resumed from its global-route stage; setup repair there bounded at 600 moves; stopped 30 minutes into the chain removal inside an incremental route
     - -2.00 (global route, after repair)
     - -391.9 (global route)
     - not run
     - not recorded after repair
     - not run
     - not recorded
   * - r33
     - both
     - d194291 / e07705b (record r33)
     - the clean clone of r31: the lane as r27; the top from its global route to GDS (two detailed-route rounds), then a whole sign-off of each level in every mode, the levels check and the project's checks
     - lane -1.85; top -2.63 (sign-off)
     - lane -183; top -404.8 (sign-off)
     - lane -0.091; top -0.96 (shift and capture, slow)
     - top 7,681 gcells
     - lane clean; top 341,743 Metal5 fill markers and about 2,300 others
     - top 896,214 um² of its own cells; lane 1,000,727
   * - r34
     - both
     - d194291 / 1392347 (lane), 79ed1f6 (top) (record r34)
     - both levels from an empty build in the main checkout; the top with every port buffered, the edge port buffers in the spine, the test controls repaired, Metal3 reserve 0.15, the fill off the lanes and the lanes' abstract in the final database; two detailed-route rounds; sign-off of both levels, the top's DRC as a run of its own
     - lane -1.85; top -2.58 (sign-off)
     - lane -183; top -405.7 (sign-off)
     - lane -0.091; top -0.79 (shift and capture, slow)
     - top 3,270 gcells (736 in the spine)
     - lane clean; top 2,344
     - top 898,917 um² of its own cells; lane 1,000,727
   * - r35
     - both
     - 84f51f5 / 1a115c6 (lane), a69f149 (top) (record r35)
     - the refit carry-save engine, the new power grid and lane pins, the top's grid with seven via columns a strap, top pins clear of the lanes' straps, no repair on the top's global route, and the top's ECO stage (test-clock balance, slew and hold repair on the extraction, every wire routed again); the lane's sign-off recorded, the top's in parts
     - lane -1.57; top -2.48 (sign-off)
     - lane -242.5; top -540.6 (sign-off)
     - lane -0.061; top -0.043 (shift and capture, fast)
     - top 2,771 (334 gcells in the spine)
     - lane clean; top 2,136
     - top 871,200 um² of its own cells; lane 999,312
   * - r36
     - both
     - bd650ca (record r36)
     - ``make signoff`` from an empty build/ in a clean clone, one command: both levels built, both levels signed off whole and recorded, both SIGNOFF OPEN (the lane's antennas cleared by the ECO stage's diode rounds); the command's last step, the project's checks, had not ended at landing
     - lane -1.57; top -3.07 (sign-off)
     - lane -242.6; top -711.1 (sign-off)
     - lane -0.061; top -0.009 (shift and capture, fast)
     - top 2,864
     - lane clean; top 2,198
     - lane 999,333
   * - r35 probes
     - pelmo_rcc
     - a69f149 with one setting changed (record r35 route probes)
     - r35's global route detailed-routed for fifteen rounds (846 violations left, all TopMetal1 at the port nets), and a global route without congestion rounds
     - not run
     - not run
     - not run
     - 2,771 (r35); 3,289 without rounds
     - not run
     - --
   * - r36 probes
     - pelmo_rcc
     - bd650ca's databases; 13292d7 for the held buffers (records r36 port tracks, r36 ECO setup probe)
     - the port nets' tracks measured, buffers held in their columns through the flow and pins drawn to the spine, judged at global route; setup repair on the routed extraction without moves
     - -2.27 to -0.95 (flow's view, setup repair)
     - -293.3 to -11.9
     - not run
     - 2,864 (r36); 2,837 held buffers; 2,681 pins to the spine
     - not run
     - --
   * - r37
     - both
     - 90eaa56 (record r37, release 1.0)
     - ``make signoff`` from an empty build/ in a clean clone, the release run: the lane as r36, the top with fifteen detailed-route rounds (832 router violations after the ECO stage, all but 5 on TopMetal1 at the port nets); both SIGNOFF OPEN
     - lane -1.57; top -2.94 (sign-off)
     - lane -242.6; top -409.8 (sign-off)
     - lane -0.061; top -0.031 (shift and capture, fast)
     - top 2,864
     - lane clean; top 149
     - lane 999,333
   * - r38
     - pelmo_rcc
     - cf579eb, from r37's databases (record r39 top ECO)
     - the top's ECO stage and after: setup repair, scaled parasitics, extraction on a copy; sign-off stopped after antenna, LVS and DRC (804 router violations, 800 on TopMetal1)
     - -1.79 (flow's view after the route)
     - not run
     - not run
     - top 2,864 (r37's)
     - top 139 (sign-off's DRC, stopped run)
     - --
   * - r39
     - pelmo_rcc
     - de7f3d8, from r37's databases (record r39 top ECO)
     - r38 with straight port-net guides and diodes at the route's antenna gates; the ECO's route has no router faults; sign-off FAIL on a stale pending row only (routing clean), open on antenna, DRC, LVS, slack, electrical, levels
     - top -1.82 (sign-off)
     - top -430.2 (sign-off)
     - top -0.031 (shift and capture, fast)
     - top 2,864 (r37's)
     - top 126
     - top 876,919
   * - r40
     - pelmo_rcc
     - 04ce449 on branch top-eco, from r37's databases (record r39 top ECO)
     - r39 with two diode rounds on the ECO stage's own route; only antenna, routing and LVS signed off: no antenna net, one short of ahb_hprot[0] to Metal3 fill, LVS as r39
     - -1.82 (flow's view after the route)
     - not run
     - not run
     - top 2,864 (r37's)
     - not run
     - --
   * - r41
     - pelmo_rcc
     - f1e2043, from r37's databases (record r41 lane edge)
     - the lanes' pin bands closed for the ECO stage's route, two diode rounds after it, fill kept off pins without wires; sign-off FAIL on two stale pending rows only (DRC and LVS clean), open on antenna (1 net), slack, electrical, levels
     - top -1.864 (sign-off)
     - top -423 (sign-off)
     - top -0.031 (shift and capture, fast)
     - top 2,864 (r37's)
     - top 0
     - top 877,393
   * - r42
     - pelmo_rcc
     - 83ef261 on branch eco-repair2, from r37's databases (record r41 lane edge)
     - r41 with a second setup repair in the ECO stage's session after its route; stopped at once on RSZ-0074
     - -1.86 (flow, before the repair)
     - not run
     - not run
     - top 2,864 (r37's)
     - not run
     - --
   * - r42b
     - pelmo_rcc
     - adcbd90 on branch eco-timing, from r41's ECO database (record r41 lane edge)
     - a timing round as a stage of its own: slew repair, setup by sizing, hold; its slew repair's buffers made the worst path worse; stopped in its final stage
     - -3.40 (flow, after the round)
     - -254.9 (flow)
     - 0.05 (flow)
     - top 2,864 (r37's)
     - not run
     - --
   * - r42c
     - pelmo_rcc
     - c6fe1a3 on branch eco-timing, from r41's ECO database (record r41 lane edge)
     - r42b without the slew repair; stopped at the setup repair's first move on RSZ-0074 (buffer removal)
     - -1.86 (flow, before the repair)
     - not run
     - not run
     - top 2,864 (r37's)
     - not run
     - --
   * - r42d
     - pelmo_rcc
     - 43f0153 on branch eco-timing, from r41's ECO database (record r41 lane edge)
     - r42c without buffer removal: sizing and pin swaps, hold, an incremental route and two diode rounds; sign-off's timing, routing and antenna items only: routing and clocks pass, antenna 1 net, slew 178 pins
     - top -1.519 (sign-off)
     - top -75.6 (sign-off)
     - pass (sign-off)
     - top 2,864 (r37's)
     - top 0
     - --
   * - r43
     - rcc_lane
     - 535eb68, netlist the same at d641763 and later (record r43 mends)
     - synthesis to views, with the slow and fast SPEF and views on their own extraction; sign-off in full: OPEN on slack, clocks and electrical, DRC, LVS, antennas and mutants pass
     - -2.672 (sign-off)
     - -329.1 (sign-off)
     - -0.097 at fast (sign-off)
     - not recorded
     - 0 (sign-off)
     - 998,306
   * - r43
     - pelmo_rcc
     - d641763, netlist the same at later commits (record r43 mends)
     - synthesis to GDS on r43's lane (84 antenna nets after the ECO stage's route, none after two diode rounds), the timing round at -2.07 ns by the flow's extraction; sign-off stopped before mutants, levels and the record: OPEN on slack (setup only) and electrical, DRC, LVS, antennas and routing pass
     - -2.074 (sign-off)
     - -88.82 (sign-off)
     - pass (sign-off)
     - 2,897
     - 0 (sign-off)
     - --
   * - r44
     - rcc_lane
     - 301c367, from r43's ECO database, same netlist (record r44 round)
     - the timing round on the routed lane (slew sizing, setup sizing and pin swaps, hold repair, incremental route, one diode round: -2.67 to -0.60 ns by the flow's extraction), finish, GDS and views; sign-off in full: OPEN on slack, clocks and electrical, DRC, LVS, antennas and mutants pass
     - -0.314 (sign-off)
     - -3.619 (sign-off)
     - -0.053 at fast (sign-off)
     - r43's
     - 0 (sign-off)
     - 1,003,550
   * - r44
     - pelmo_rcc
     - 301c367 (record r44 round)
     - synthesis to GDS on r44's lane; the ECO stage's route clean, no antenna net after two diode rounds; the timing round with slew sizing at -1.54 ns by the flow's extraction; sign-off's timing items run alone: OPEN on setup and on hold and removal in shift and capture, clocks pass; the whole sign-off not ended when recorded
     - -1.540 (sign-off)
     - -73.21 (sign-off)
     - -0.120 at fast in shift and capture (sign-off)
     - 3,045
     - not run
     - --
   * - r45
     - rcc_lane
     - 582ac52, from r43's ECO database, same netlist (record r45 round)
     - two timing rounds on the routed lane with the constraints read after the extraction (-2.67 to -0.34 to -0.23 ns by the flow's extraction; one legalization tried again with the wider displacement), finish, GDS and views; sign-off in full: OPEN on slack (setup only), clocks and electrical; output setup, hold, DRC, LVS, antennas and mutants pass
     - -0.236 (sign-off)
     - -0.945 (sign-off)
     - +0.035 at fast (sign-off)
     - r43's
     - 0 (sign-off)
     - 1,004,740
   * - r45
     - pelmo_rcc
     - 3d429cd / 5597e8c (record r45 round)
     - synthesis on r45's lane to the ECO stage's diode rounds (88 antenna nets after its route); stopped there, no timing stage, GDS or sign-off
     - -1.97 (global route)
     - -180.9 (global route)
     - -0.54 (global route)
     - not recorded
     - not run
     - --
   * - r46
     - rcc_lane
     - 582ac52, built at febe0fe from an empty build folder (record r46 round)
     - r45 again from synthesis to GDS and views, the same at every figure its logs print; sign-off in full: OPEN on slack (setup only), clocks and electrical, 26 passed
     - -0.236 (sign-off)
     - -0.945 (sign-off)
     - +0.035 at fast (sign-off)
     - as r45
     - 0 (sign-off)
     - 1,004,740
   * - r46
     - pelmo_rcc
     - 3d429cd / 5597e8c, built at febe0fe (record r46 round)
     - synthesis on r46's lane to the end of the ECO stage (88 antenna nets after its route, none after two diode rounds); no timing stage, GDS or sign-off
     - -1.97 (global route)
     - -180.92 (global route)
     - -0.54 (global route)
     - not recorded
     - not run
     - --
   * - r47
     - rcc_lane
     - 7b385c5, netlist as r45's (record r47 round)
     - synthesis to GDS and views with guard diodes at the SRAMs' and ports' edges and no upper-layer fill; two timing rounds (-0.58 ns by the flow's extraction, -0.90 ns on the final one with fill); strict antenna check and cut DRC pass; sign-off open on slack, electrical and clocks, DRC in ERROR (the extra rules not finished in 180 minutes under load), mutants and the record not ended when recorded
     - -0.592 (sign-off)
     - -13.92 (sign-off)
     - +0.041 at fast (sign-off)
     - 5 gcells
     - 0 router violations; sign-off DRC: main rules pass, extra rules timed out
     - 2,076,108 design area (70%, SRAMs included)
   * - r47
     - pelmo_rcc
     - 799c21e, netlist as r45's (record r47 round)
     - synthesis on r47's lane to the ECO stage's route (4,132 guard diodes at the lanes' edges; 994 router violations and 77 antenna nets after the route stage); no timing stage, GDS or sign-off when recorded
     - -1.78 (global route)
     - -193.68 (global route)
     - -0.38 (global route)
     - 3,037 gcells
     - not run
     - 12,733,604 design area (79%, lanes included)
   * - r48
     - rcc_lane
     - ef70b86, built at cdfd5ba from an empty build folder, netlist as r45's (record r48 round)
     - synthesis to GDS and views with each guard diode held beside its place (1,977 of 1,977 guarded, no stray diode, at every stage and on the final database); two timing rounds (-0.18 ns by the flow's extraction, -0.42 ns on the final one with fill); strict antenna check fails on one gate (fanout14172/A, Metal3 to TopMetal2); sign-off's timing items run alone: OPEN on slack (setup only), electrical and clocks; the whole sign-off not ended when recorded
     - -0.177 (sign-off)
     - -1.479 (sign-off)
     - +0.022 at fast (sign-off)
     - 5 gcells
     - 0 router violations after the timing rounds
     - 2,075,090 design area (70%, SRAMs included)
