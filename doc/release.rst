Release 1.0
===========

Release 1.0 of pelmo-rcc is the design and flow at commit 90eaa56, built and
signed off by run r37: one ``make signoff NUM_THREADS=8`` from an empty
``build/`` in a clean clone of that commit. The run went to its end at 20:01 on its clock, 5 h 26 min after it began, the project's checks included, and the command exited 1 because both sign-offs are open and three checks miss.

**The design is not signed off.** Both levels end SIGNOFF OPEN. The release
goes on from r37's routed databases, and every open item below stands with
its r37 figure and cause. The commits after 90eaa56 add records, documents
and the scripts of two studies. None of them changes the RTL, the
constraints or the flow that r37 built.

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of both levels, frozen at d194291 with two later changes (the AHB
       slave's reset synchronizer and the refit arithmetic)
     - ``rtl/``
   * - testbench, reference model, refit protocol models
     - ``tb/``, ``model/``, described in :doc:`verification` and
       :doc:`refit_model`
   * - constraints by level and mode, and the flow constraints
     - ``constraints/``, with their reasons in :doc:`constraints`
   * - flow library and per-level scripts
     - ``flow/``, described in :doc:`flow`
   * - sign-off configurations, locked limits and the open items
     - ``signoff/``
   * - shift-mode timing reports, IR reports, stagger note
     - ``make shift-reports``, ``make check-ir ir-reports``, :doc:`stagger`
   * - hand-off views: GDS, LEF abstract, Liberty at slow, typical and fast,
       netlist, SPEF per corner, SDC by mode, with a manifest
     - ``make handoff`` into ``build/handoff/``, listed in :doc:`integration`
   * - integration notes
     - :doc:`integration`

GDS, netlists, SPEF, databases and the hand-off views are not committed.
They rebuild from the committed files with the commands at the end of this
page.

Run r37
-------

=====================================  ========  =========
step                                   start     minutes
=====================================  ========  =========
lane build, synthesis to views         14:35     58
lane sign-off (``-j 4``), beside       15:32     81
top build, synthesis to GDS            15:32     122
top sign-off (``-j 2``)                17:34     121
the project's checks (``-j 3``)        19:36     25
=====================================  ========  =========

The record is ``runs/r37_release.rst``, the IR figures are in
``runs/r37_ir_reports.rst``, and ``runs/signoff.csv`` holds the figures that
the sign-off command recorded for both levels.

What is signed off
------------------

These sign-off items pass at both levels in r37: the design and its
structure, equivalence of the netlists with the RTL, the testbench (17 of 17
at the top, 6 of 6 for the lane), RTL coverage, mutants, netlist
simulation, clock-domain crossings, constraints and exceptions, power, IR
within each level's share, the power grid, placement, parasitics and
corners, and the lanes' own views in the top (macros). The lane also passes
DRC, LVS, routing and antennas, and the top passes its clocks item.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 44 32

   * - level
     - item
     - r37 figure
     - cause, and what was tried
   * - lane
     - slack
     - setup -1.57 ns at slow (592 endpoints, TNS -242.6 ns); hold
       -0.061 ns at fast on 28 endpoints (23 scan data pins, 4 data pins
       of ``u_table_port.command_wdata``, one SRAM address pin); shift and capture setup
       -0.29 ns from ``rst_n``
     - no timing repair on the routed lane; a one-round ECO on r34's lane
       cleared fanout, clock slew and output setup but worsened setup and
       hold (``runs/r34_lane_eco.rst``), not merged
   * - lane
     - electrical
     - 406 pins over 1 ns at slow (worst 3.34 ns), 11 over 300 fF, two
       gated clock roots at fanout 32 and 16
     - the global route's repair judges long nets lighter than the
       extraction finds them, and sign-off's slow corner scales the
       extraction by 1.12
   * - lane
     - clocks
     - clock slew 296.5 ps on 18 clock pins of ``u_blur`` (limit 150 ps)
     - a far leaf buffer on ``seam_lo_column``, found in the r34 study, not
       fixed
   * - top
     - slack
     - setup -2.94 ns at slow (487 endpoints, TNS -409.8 ns), the refit
       arbiter into ``u_refit.pending``; hold -0.031 ns at fast in shift and
       capture (2 endpoints, ``pixel_rdata`` into ``ahb_hrdata``)
     - the ECO stage repairs no setup on the routed extraction; a probe on
       r36 took the flow's worst slack from -2.27 to -0.95 ns by sizing
       alone (``runs/r36_eco_setup_probe.rst``). The refit prediction's
       remainder had three RTL and placement attempts (r27 fence, r33
       analysis, r35 carry-save engine)
   * - top
     - electrical
     - 164 pins over 1 ns at slow (worst 2.02 ns), 1 pin at 319 fF
     - the same repair gap, on a buf_1 fanout tree in the refit engine
   * - top
     - routing, LVS, DRC, antenna
     - 832 router violations after the ECO stage (827 on TopMetal1 at the
       port nets by the die's edge); LVS 3 shorts and 19 faults at the
       lanes' edges; DRC 149 markers; sign-off's rule check 817 TopMetal1
       shorts and about 19,700 minimum-area faults on Metal2 to Metal4;
       108 antenna nets
     - the global router's congestion rounds turn the port nets over the
       lanes, where the top has only TopMetal1 (``runs/r36_port_tracks.rst``);
       fifteen router rounds cleared everything else (r35 probes, r37). The
       minimum-area faults, which the router does not report, were not
       analysed. The ECO stage's diode rounds are off at the top
   * - top
     - levels
     - the lane's run is open
     - the lane items above
   * - both
     - IR drop, shift workload
     - 2.32% on VDD and 2.39% on VSS at 1.25 times (limit 2%)
     - half of the drop lies between Metal4 and the cells' Metal1 pins in
       the spine's middle (``runs/r37_ir_reports.rst``)
   * - both
     - flat hold in shift and capture
     - -0.084 ns at fast (139 and 144 endpoints), on the flow's extraction
     - the lane's own scan hold at fast (-0.082 ns, 39 endpoints)
   * - both
     - flat func timing
     - setup -2.155 ns at slow (735 endpoints), hold -0.132 ns at fast (157)
     - the top's own paths, as in its sign-off, on the flow's extraction
   * - top
     - port-register clocks in capture
     - the lanes' ``clk_shift`` arrivals +0.61 to +1.23 ns from the top's mean
       (limit 0.6 ns)
     - the balance of the lanes' test clock against the top's tree is struck
       on the placement estimate, not on the extraction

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

Reproducing the release
-----------------------

From a clean clone of 90eaa56, on a machine with the tools that the README
names, and with ``build/`` linked to an empty cache folder::

    make signoff NUM_THREADS=8
    make shift-reports
    make handoff
    make check-ir ir-reports

``make signoff`` writes a summary line a step into ``build/signoff/summary/``
and exits non-zero while any step misses. r37 took about five and a half hours on a
machine of 15 cores and 47 GB.
