r45: held_loaded without reset, port budgets read on the extraction, two timing rounds
======================================================================================

r45 lays out both levels again for one more mend of the AHB slave and for the
figures listed before the relayouts (lane setup -1.57 ns with no output setup
miss and hold -0.061 ns at r37; top setup -1.519 ns at r42d, top hold passing
in every mode and no fanout fault at the top). Both levels were built in the
working tree's build folder (a link to a cache folder) with eight threads.

- Lane: from r44's build folder. Synthesis ran again (the RTL folder changed
  in the AHB slave, which the lane does not hold) and gave the same netlist
  (sha256 of ``1_synth.v`` d869e879...), so every stage up to the ECO stage
  kept r43's database. The timing stage (``flow/rcc_lane/eco_timing.tcl`` at
  582ac52), the finish stage, GDS and the three views ran (22:01 to 22:37).
- Top: synthesis at 3d429cd (``1_synth.v`` 0fc6325d...), then ``make -f
  flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8 LANE_REBUILD=0 final gds`` on
  r45's lane views from the floorplan on, at 5597e8c (later commits change
  documents and records only), from 23:39.

Mend
----

===========================  ==========================================================
change                       cause and fix
===========================  ==========================================================
``held_loaded`` (top)        ``held_loaded`` had an asynchronous reset and decided both
                             ``req``'s rise and the held flops' load enable at the
                             edge where ``req`` rises. A fabric reset that cleared it
                             just before that edge could reach the load enable in time
                             and ``req``'s input too late: the held flops loaded the
                             bus (0 from a master whose data register the pin clears)
                             while ``req`` rose. ``held_loaded`` now has no reset; it
                             loads ``launch`` at every edge, which is 0 from the first
                             edge of a reset, since there is no launch in IDLE.
===========================  ==========================================================

``make check-ahb-split`` gained a third copy of the slave. It meets the edge
with the late copy's mixture and more of the reset bits on top (all bits of
one flop chosen at random in half the trials, a random choice of all bits in
the others), and after the edge the flops without reset in the late copy take
its values: all, none or a random choice of bits.

==============================  ====================================  ==========================
test                            before (3d429cd's parent's slave,     after (3d429cd)
                                ``tests/cases/ahb_split/
                                rcc_ahb_slave_held_loaded_reset.sv``)
==============================  ====================================  ==========================
``make check-ahb-split``        seed 1: 5 wrong commands, for         SPLIT PASS, seeds 1 to 4,
                                example a write of word 9 with        0 wrong commands
                                44fda1dd executed with 44a981dc       (434 + 14,400 trials a
                                (rst_fabric_n next to edge 3, the     seed)
                                third copy took ``held_loaded``,
                                HWDATA cleared by the pin)
==============================  ====================================  ==========================

On the slave before r44's mend (``rcc_ahb_slave_bus_data_at_req.sv``) the
extended check finds 14 wrong commands on seed 1, one of them with all data 0
and the others with data partly 0, where the third copy's race mixes bits
into the late copy; the self-test's pattern for that case now accepts partly
cleared data. ``make checks-selftest-sim``: 23 of 23 pass. CI on 582ac52: 12
of 12 steps in about 47 minutes.

Port budgets and the flow's reading of them
-------------------------------------------

The lane's output miss of r44 (-0.157 ns at ``seam_lo_out_data[39]``, 4
endpoints) was never seen by the flow. The constraints give the ports'
budgets from the register whose clock arrives at the mean
(``at_mean_arrival``), and that register is chosen when the constraints are
read. The flow's stages read them right after loading the database, before
any parasitics, so on r44's routed lane the flow chose
``u_compare.u_flatness.u_state.entries[1056]`` and sign-off
``u_table_port.command_bank[5]``, whose clock arrives 0.29 ns earlier on the
extraction. A probe on r44's final lane with sign-off's SPEF read the path at
+0.130 ns with the constraints read first and at -0.157 ns, as sign-off did,
with the SPEF read first. Both levels' timing stages now extract first and
read the constraints after (``flow/<level>/eco_timing.tcl``), and each runs
two rounds, the second on the extraction of the first round's route.

In the second round on the lane, the legalization of one resized buffer
(``fanout14409``) failed within the lane's displacement (DPL-0036), and the
stage stopped. A failed legalization in the ECO procedures is now tried once
more with the top's displacement of 300 x 1000 um (582ac52), and the run
above passed there.

The flow's figures on the lane (its own extraction, slow and fast sets):

===============================  =============  =============
step                             setup (ns)     hold (ns)
===============================  =============  =============
before the stage (r43's ECO db)  -2.67          -0.09
after round 1                    -0.34          +0.03
after round 2                    -0.23          +0.05
===============================  =============  =============

Round 1 sized 59 drivers for slew and changed 480 cells, with 21 antenna nets
after its route and none after one diode round; round 2 sized 1 driver and
changed 37 cells, with 4 antenna nets after its route and none after one
diode round.

Top flow changes
----------------

- Reset hold in the test modes: ``constraints/pelmo_rcc_flow.sdc`` makes hold
  from ``rst_pixel_n`` and ``rst_fabric_n`` false against ``clk_pixel`` and
  ``clk_fabric`` only, and gives both pins the minimum ``clk_shift`` input
  delay of the shift and capture constraints, so that the flow's hold repair
  sees r44's misses there (-0.120 ns at ``rst_pixel_n``, removal -0.076 ns
  at ``rst_fabric_n``). The first form (ab824a7) also gave them the maximum
  of 8 ns, which counted into the resets' ``set_max_delay`` bounds: the
  first top build read -11.15 ns from ``rst_pixel_n`` into the refit
  registers after the tree stage's repair and at the global route (TNS
  -42,810 ns), a path that no sign-off mode has, and its repairs had worked
  on it. That build was stopped in its detailed route at 23:38, and the top
  was built again from the floorplan with the minimum alone (5597e8c).
- Clock fanout: the top's ECO stage puts a level of buffers under a clock
  buffer with more than 8 loads, one for each group of at most 8 loads in
  order of x. On r44's final database the procedure finds
  ``clkbuf_0_clk_ahb`` with 32 loads and adds 4 buffers (probe).
- The top's timing stage reads the constraints after its first extraction
  and runs two rounds, as the lane's does.

Results
-------

Lane, sign-off's timing items run alone (``signoff run
signoff/rcc_lane.toml --only lock,design,slack,electrical,clocks -j 2``,
22:38 to 22:47):

===============================  ===================================  ======================================
item                             r45                                  before
===============================  ===================================  ======================================
setup, func, slow                -0.236 ns, 17 of 12,311 endpoints,   r44 -0.314 ns (46); r37 -1.57 ns (592)
                                 TNS -0.945 ns (``rst_n`` to
                                 ``u_blur.sum_corner[0][1]``)
output setup                     pass                                 r44 -0.157 ns (4); r37 pass
hold, every mode, fast           pass (worst +0.035 ns)               r44 -0.053 ns (12); r37 -0.061 ns
shift and capture setup          pass                                 r44 pass; r37 -0.29 ns
slew                             78 pins at slow (worst 1.968 ns),    r44 80 pins; r37 406
                                 3 at typical
capacitance                      9 SRAM output pins at slow           r44 9
                                 (worst 72.51 fF against 64)
fanout                           32 and 16 on two gated clock roots   r44 the same
clock slew                       263.16 ps at typical on 10 pins of   r44 265.7 ps on 8
                                 ``u_blur``
===============================  ===================================  ======================================

The lane's whole sign-off (``signoff run signoff/rcc_lane.toml -j 2
--record``, 22:38 to 00:59) ended SIGNOFF OPEN with 26 items passed and the
same figures for slack, electrical and clocks as the run above. Lock, design,
size, structure, placement, antennas, crossings, grid, equivalence, LVS,
power, bench, routing, DRC, coverage, IR, parasitics, corners, macros,
constrained, exceptions, SDC, gate simulation, RTL and mutants pass (mutant
survivors 2, 7 and 27, as in r44). Cell area 1,004,740 um² (r44 1,003,550),
power 32.82 mW.

Top, to the point reached when this record was written (02:45): floorplan
to global route from 23:39 to 23:59, the flow's worst slack -1.97 ns (TNS
-180.9 ns) and hold -0.54 ns at the global route; detailed route; the ECO
stage from 00:21 (104 antenna nets after the route stage, test clock balance
+3 delay cells with a predicted gap of 0.102 ns, 1,940 new or resized cells,
88 antenna nets after its own route), then its diode rounds. The tree stage's
``clkbuf_0_clk_ahb`` drives 8 buffers on the routed database, so the ECO
stage's fanout split added none; r44's 32 loads appeared after its ECO
stage, and the timing stage checks again before its first round. The timing
stage, finish, GDS and the top's sign-off had not run.
