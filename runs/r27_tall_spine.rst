r26 and r27: a 529 um spine, the refit engine fenced, and the lane placed without padding
=========================================================================================

Runs r26 and r27 rebuild both levels from synthesis with the RTL of commit
d194291 and the flow of commits 4f2fc51 and bb18077, at eight threads for the
lane and six to seven for the top, in ``build/``. r26 is the lane as first
placed on the new outline; it was stopped after detailed routing. r27 is the
lane placed again without cell padding, taken to GDS, views and a whole
sign-off, and the top, which was placed on the timing views of r26's tree
stage and merged with r27's GDS.

Why
---

r24's top overflowed global routing by 79,086 gcells. The lane pins gather at
the root ends, so the top's cells and every lane net meet in the middle 3 mm of
the spine, which was 363 um high and about 80% full there. Its worst path, the
refit prediction (-5.80 ns), ran between registers spread over 2.8 mm of the
spine. The top's ``test_mode`` net was left unbuffered (10.3 ns of slew at the
lanes), the stagger's outputs drove the lane clock muxes 4 mm away unbuffered
(954 fF), and the lane's VSS drop (2.83%) and its one short lay in the row under
the gathered pins.

Changes
-------

* Lane outline for a planned spine of 540 um (``flow/rcc_lane/setup.tcl``)::

    lane: SRAM row 2840.95 um, lane length 4003.68 um
    lane: height 740.88 um (98 row pairs), core 2966246 um2, SRAMs 1056448 um2
    lane: estimated utilization 51.4%
    top: die 8047.20 x 2010.96 um, ratio 4.002
    top: channel 39.84 um, spine 529.20 um

* The lane's bottom row is removed. On r26's grid its VSS rail at the south
  edge had via stacks on 33 of the 53 straps, none under the gathered pins;
  every other rail had all 53.
* The refit engine is fenced for global placement (``flow/lib/fence.tcl``): its
  registers, the top-level registers that synthesis named after its outputs
  (``tbl_*``, ``sample_count``, ``table_rdata``, ``lane_smp_ready``) and the
  logic that feeds them alone, 27,299 cells and 336,297 um², in 1,500 x 529 um
  around the die's centre. A fence of 640 um around the engine's own registers
  alone left the shared multipliers and the store outside it; one of 1,100 um
  with them failed global placement at 101% (GPL-0301, the padding counted).
  The fence comes off after global placement, since the legalizer's check
  failed on it with an internal range error in a trial.
* ``test_mode`` and ``scan_en`` keep only the kept clock muxes; their 13 and 5
  other loads move behind a buffer that repair may then buffer.
* 32 buffers on the four stagger outputs, one every 400 um, in the cts stage.
* The top's stages from placement on hash the lane's timing views.

Lane
----

r26 placed the lane with a site of padding on each side of each cell, as
before. The cells then took 84% of the free rows, which overrode the 0.60
target (``GPL-0302``, ``Placement target density: 0.8400``). After the tree the
middle of the strip under the SRAMs was 75 to 88% full and the rows beyond the
line buffer 30%. Global route left 6,072 gcells over capacity, 2,319 of them
over the SRAMs, and detailed routing stood at 4,045 violations after six
rounds (43,288, 14,593, 13,242, 5,466, 4,522, 4,045), where r24 had ended
with 3. The run was stopped there.

r27 places the lane without the padding (the legalizer keeps it). The target
held at 0.67; the strip's middle still came to 77 to 81% after the tree, but
global route left 75 gcells over capacity::

    Metal5          526015        219704           41.77%             3 /  0 / 65
    Total          1393655        636922           45.70%             5 /  2 / 75

Detailed routing ended at 4 violations after six rounds, and the ECO stage's
diodes and router rounds left none and no antenna net. Setup at global route
was -0.04 ns (estimate), -1.14 ns on the flow's own extraction. At sign-off
the worst path starts at ``seam_hi_out_data[1]``, the seam output register that
also feeds the lane's own blur: hold repair for the output port put a 0.91 ns
delay cell on the register's output, which the internal path then carries
through a ripple of 16 gates on 30 to 48 fF nets and three wire buffers.

The whole sign-off is ``signoff run signoff/rcc_lane.toml -j 8 --record`` at
commit bb18077 with these files; it took about 45 minutes, DRC ending last
(2,777 s)::

    SIGNOFF FAIL rcc_lane (not signed off): 21 passed; failed: routing, antenna, ir, lvs, clocks; open: slack, electrical; not applicable: frozen, rebuilt

``routing``, ``antenna``, ``ir`` and ``lvs`` failed only because their pending
rows, written for r24, no longer fail; they are removed. ``clocks`` fails on a
new miss, the clock slew on 16 pins of ``u_blur.seam_lo_column`` (345.5 ps at
typical, limit 150 ps), which is now listed. With the pending list of commit 2e662de the same
command ran again (``--record``, same figures)::

    SIGNOFF OPEN rcc_lane (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r24
     - r27
   * - setup, slow, func
     - -2.04 ns, 221 endpoints
     - -1.85 ns, 593 endpoints, TNS -183 ns (``seam_hi_out_data[1]`` to ``u_blur.sum_corner[0][11]``); output ports -0.55 ns
   * - hold, fast
     - -0.031 ns, 18 endpoints
     - -0.091 ns, 137 endpoints (scan data pins)
   * - slew, capacitance, fanout
     - 138 pins over 1 ns (1.33 ns); 4 SRAM outputs over 64 fF; fanout 32 and 16
     - 165 pins over 1 ns (1.94 ns); 5 SRAM outputs over 64 fF (74.4 fF); fanout 32 and 16 on the same two gated roots
   * - routing, LVS, antennas
     - one Metal2 short; one antenna net
     - clean
   * - IR
     - VSS 2.83% at the south-east corner
     - passes
   * - clock slew at typical
     - passes
     - 345.5 ps on 16 pins of ``u_blur.seam_lo_column`` (limit 150 ps)
   * - utilization
     - 51.79%
     - 52.40% (1,000,727 um²)

Top
---

Global placement kept every register of the engine inside the fence (x 3,273
to 4,773 um), against 2.8 mm of spread in r24. After placement and repair the
refit prediction was -1.78 ns (``u_refit.factor[0][134]`` to
``u_refit.factor[0][107]``), about 9.2 ns of it logic: the five products, a
ripple of the sum and the error, then four wire buffers to the factor register
of the other multiplier. After the tree and repair setup was -1.72 ns (the
camera valid into the ready registers, then the refit prediction at -1.39 ns),
hold +0.03 ns (estimates).

The first global route ran the common 30 congestion rounds and left 24,964
gcells over capacity, 20,291 of them in gcells of no capacity over the lanes,
where the port nets of the north and south edges (``cam_data``, ``ref_data``,
``sum_data``) took horizontal and vertical runs on blocked layers. Its repair
round would have routed that twice more, about 25 minutes each, so the stage
was stopped and run again with ten rounds and no repair::

    Metal3          919592        289845           31.52%             6 /  0 / 4856
    Total          3530141        842898           23.88%            14 /  7 / 14540

against r24's 79,086. Detailed routing ran two rounds, 65,705 and then 23,735
violations (r24: 278,319 and 120,270). The ECO stage took no diode round and no
router round. On the flow's own extraction setup was -2.29 ns (the refit
prediction, ``u_refit.a_weight[0][37]`` to ``u_refit.factor[0][107]``; r24:
-5.06 ns), TNS -309.89 ns, and hold -0.60 ns (r24: -0.64 ns).

The top's stages after global placement ran stage by stage from
``flow/lib`` rather than through make, because the lane's placement change
(commit bb18077) edits ``flow/lib/global_place.tcl``, which every later stage's
hash includes. Its GDS was streamed with ``flow/lib/gds.py`` on r27's lane GDS
and abstract. A clean build at bb18077 places the top on the lane's final
views instead of r26's tree-stage views.

Sign-off of the top ran every item but DRC, with its own ``--out``::

    SIGNOFF FAIL pelmo_rcc (not signed off): 19 passed; failed: placement, ir, clocks; open: routing, antenna, lvs, slack, electrical, levels; not run: frozen, drc, rebuilt, goals, faults, record

``placement``, ``ir`` and ``clocks`` failed only because their pending rows,
written for r24, no longer fail: the padding that sign-off's placement check
reported on the south lanes is gone with the spine's edge rows, the VSS drop
of 50.6% is now 0.43% (VDD and VSS within the top's 1%), and the port-register
skew passes. Their rows are removed.

.. list-table::
   :header-rows: 1

   * - item
     - r24 (sign-off without DRC)
     - r27 (sign-off without DRC)
   * - setup, slow, func
     - -5.80 ns, 1,247 endpoints, TNS -1,806 ns
     - -2.78 ns, 635 endpoints, TNS -591.8 ns, the same refit prediction
   * - hold
     - -0.39 ns at fast (lane outputs into top registers); -0.49 ns in shift
     - -0.29 ns at fast (144 endpoints, seam router registers); -1.08 ns in capture at slow (top into lane 3)
   * - slew
     - 1,966 pins, worst 10.3 ns on the lanes' ``test_mode``
     - 1,206 pins, worst 2.13 ns; the clock muxes' select pins 1.69 ns at typical
   * - capacitance
     - 9 pins, 954 fF on the stagger's select outputs
     - passes
   * - port buffers
     - not reported
     - 176 ports reach logic with no buffer (the top places none)
   * - router violations
     - 120,270
     - 20,628 (TopMetal1 shorts 8,951, Metal5 shorts 3,802)
   * - antenna nets
     - 130, worst ratio 308
     - 81, worst ratio 220.6
   * - LVS shorts
     - 749
     - 942
   * - IR
     - VSS 50.6%
     - 0.43%
   * - power
     - 183.37 mW
     - 49.12 mW

``levels`` found no run of the lane that had judged its GDS, because the lane's
whole run was still in its DRC when the top's ran. Run again with ``--only
levels`` after the lane's second run, it stays open, as it must while the lane
is open::

    OPEN  levels       0 of 1 items passed, 19 s
            fail rcc_lane: build/signoff/rcc_lane/report.json says OPEN

Capture hold across the lane boundary is new. In capture the stagger passes
``clk_shift`` straight to the lane clock muxes, and since r27 that path runs
through the 32 buffers that the cts stage puts on the stagger's outputs, which
the top's own ``clk_shift`` path does not have. ``make check-port-clocks``
puts the lanes' registers 2.0 to 2.5 ns after the top's mean at the slow corner
in capture (budget 0.6 ns); in r24 the skew in shift and capture was 0.83 ns.

The project's checks on both r27 levels (``make -k checks``)::

    outline      PASS  lane 52.40% (1,000,727 um2); die 8,047.20 x 2,010.96 um, 4.0017
    hold-area    PASS  lane 0.98%, top 9.97% (5,387 hold cells, 90,167 um2)
    stagger      PASS  worst neighbours 3.42 ns at slow (groups 2-3), span 18.89 ns
    reset        PASS  9 outputs known after reset
    scan         PASS  10 chains, longest 2,970 flops
    port-clocks  FAIL  8 misses: the lanes' clk_shift in capture, +2.0 to +2.5 ns at slow
    flat         FAIL  12 misses: func setup -2.42 ns, capture hold -1.33 ns
                       (top into lane 3), 1,839 nets without parasitics
    ir           FAIL  functional 1.52% (VDD), 1.18% (VSS); shift 95.7%, 101.9%

``check-ir`` read the top's instance power from the sign-off run without DRC
(``--top-functional build/signoff/pelmo_rcc_nodrc/power/instances.tsv``),
since the default names the whole run's folder, which does not exist. Its shift
estimate gave the top's own cells 10.6 W against the lane's 138 mW, single
wire buffers at 5 to 6 mW each, which 0.5 toggles per 20 ns cycle on the scan
flops cannot give. Probes of the check's own power session on the top found
the output ``sum_data[22]`` at 1.6e10 toggles a second (propagated) and the Q
pins of the top's scan flops at 2.9e10 (as annotated by the check, where 0.5
toggles per 20 ns cycle is 2.5e7), while the lane's session gives sane
figures. A trial that held every propagated pin to the scan rate also held
the clock pins to it and still left the top at 3.3 W, so it was not kept. The
cause is not found, so the top's shift figure is a miss of unknown origin and
not a measured drop; it is listed as a weakness of ``check_ir.py``. The flat run found
1,839 top nets without parasitics in the flow's SPEF of the unfinished route.


What was not run
----------------

* The top's DRC to its end. ``signoff run --only drc`` with its own ``--out``
  was started beside the lane's second whole run; its decks ran in parallel at
  10 to 11 GB each, the machine's memory reached 46 of 47 GB, and at the lane
  DRC's pace (46 minutes for 2.97 mm²) the top's 16.18 mm² would not have
  ended within this work, so it was stopped after 12 minutes. The tool's own
  guidance is to leave a top's DRC out until the rest passes. The top has no
  whole run and no ``runs/signoff.csv`` row.
* ``make signoff`` from a clean checkout, which would rebuild both levels.
