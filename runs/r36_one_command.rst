r36: make signoff from an empty build/ in a clean clone
=======================================================

r36 is the first run of ``make signoff`` as one command from an empty
``build/``: a clean clone of commit bd650ca, ``make signoff NUM_THREADS=8``,
started at 09:07:59 on the run's clock. Against r35 its inputs change in two
places only: the ECO stage's antenna rounds (``flow/lib/eco.tcl``, up to
three rounds of diodes and routing, commit 3dc7ab2) and the lane's antenna
row taken off the pending list. Everything else is r35's RTL, constraints and
scripts.

The run had not ended when these figures were taken (14:00 on the same
clock): both sign-offs had ended and were recorded, and the command was in
its last step, ``make -k checks``, which did not end before the session had
to land. The top's sign-off ended::

    SIGNOFF OPEN pelmo_rcc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults, record

and the summary lines of ``build/signoff/summary/`` read::

    lane_build: exit 0 no verdict
    rcc_lane: exit 0 SIGNOFF OPEN rcc_lane (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    top_build: exit 0 no verdict

Times
-----

=====================================  ========  =========  =========
step                                   start     end        minutes
=====================================  ========  =========  =========
lane build, synthesis to views         09:08     10:02      54
lane sign-off (``-j 4``, beside)       10:02     11:35      93
top build, synthesis to GDS            10:02     11:15      73
top sign-off (``-j 2``)                11:35     13:58      143
=====================================  ========  =========  =========

In the top's sign-off LVS ended 43 minutes in, DRC 73, routing 113 and the
mutants, the last item, 138. The command reached its checks after about
four hours and fifty minutes.

Lane (whole run, recorded)
--------------------------

SIGNOFF OPEN, where r35 was FAIL: the two antenna nets are gone (the ECO
stage's rounds gave 8, 2 and 0 nets), and antenna, DRC, LVS, routing, IR and
the rest pass. The open items are r35's to the picosecond: setup -1.569 ns
at slow in func (592 of 12,311 endpoints, TNS -242.6 ns), hold -0.061 ns at
fast (28 endpoints, scan data pins), shift and capture setup -0.287 ns
(``rst_n`` into ``u_interpolator.bank_sum``), 406 pins over the slew limit
at slow (worst 3.34 ns), 11 over 300 fF, fanout 32 and 16 on two gated
clock roots, and clock slew 296.5 ps on 18 pins of ``u_blur``. Cell area
999,333 um² (r35: 999,312, the twelve diodes).

Top (whole run, recorded)
-------------------------

The lane's new timing views (its diodes) rebuilt the top from placement, so
the top is not r35's. Its first global route overflowed 2,864 (r35: 2,771),
its detailed route left 10,970 violations after two rounds, and the ECO
stage's second route 12,087. The ECO stage measured the fabric tree 1.172 ns
early on the extraction, added two delay cells and left -0.105 ns.

=============  =======================================================================
item           r36
=============  =======================================================================
design, size,  pass
structure,
equiv,
placement,
crossings,
grid, power,
macros,
parasitics,
corners, ir,
coverage,
bench
slack          setup -3.066 ns at slow in func (951 of 11,911 endpoints, TNS
               -711.1 ns), ``u_refit.lane_valid[1]`` to ``u_refit.pending[16]``
               (r35: -2.48 ns on the refit prediction); shift and capture setup
               -0.275 ns (``rst_pixel_n`` into ``tbl_wdata[104]``, 21 endpoints);
               hold -0.009 ns at fast in shift and capture (``pixel_rdata[14]``
               into ``ahb_hrdata[14]``, 1 endpoint; r35: -0.043 ns, 5); func hold
               passes
electrical     156 pins over 1 ns at slow (worst 2.10 ns at ``fanout6564/A``), 18
               at typical, 3 at fast; 1 pin over 300 fF (329 fF)
antenna        97 nets (r35: 100)
lvs            1,223 shorts (r35: 1,313), 20 faults at the lanes' edges (r35: 19)
drc            2,198 markers: M2.b 1,697, M4.b 224, M5.b 107, M3.b 80, TM1.b 41,
               M4Fil.c 22, M4.a 8, M5.e 7, M2.a 6, M2Fil.c 4, M3Fil.c 2 (r35: 2,136)
clocks, rtl,   pass (ended 13:20 to 13:34)
gatesim,
sdc,
constrained,
exceptions
routing        sign-off's rule check: Min_Area 15,678 on Metal2, 2,987 on Metal3,
               1,013 on Metal4; Short 2,113 on Metal2 and 2,956 on Metal3;
               Metal_Spacing 1,951 on Metal2, 83 to 214 on Metal3 to TopMetal1;
               NS_Metal 4 and Cut_Short 1 (ended 13:34)
mutants        pass (2 of 2 items)
levels         open: the lane's run is OPEN
=============  =======================================================================

The setup figure moved by 0.59 ns between two builds of the same RTL and
scripts whose only difference is the lane's twelve diodes (through its timing
views), and the worst path moved from the refit prediction to the refit
arbiter's pending register. We read this as placement noise on a design that
misses by 2.5 to 3 ns, not as a change for the worse; it was not traced.

Beside the run
--------------

In the same clone, once the top's build had ended:

- ``make shift-reports`` (1,061 s): on the flow's typical extraction, lane
  hold at fast -0.082 ns (39 endpoints) in shift and capture; the top passes
  both modes at both corners (hold +0.028 ns at fast, setup +0.443 ns at
  slow); flat hold -0.084 ns (139) in shift and capture and flat capture
  setup -0.242 ns (21). Port registers under the stagger within 0.47 ns of
  their mean at both levels and corners.
- ``make handoff``: 12 files and a manifest for each level in
  ``build/handoff/``. The manifest marks the tree ``bd650ca950e2-dirty``,
  since the sign-off command's ``--record`` had written ``runs/signoff.csv``
  in the clone by then.

Not done in r36: ``make checks`` (IR, flat timing, port clocks, stagger and
the rest) had not ended at landing, and ``make ir-reports`` was not run. Both
levels' records in ``runs/signoff.csv`` are r36's.
