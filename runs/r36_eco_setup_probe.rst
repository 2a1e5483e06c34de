r36 probe: setup repair on the top's routed extraction
======================================================

The top's ECO stage extracts the routed database, balances the test clocks,
and then repairs slew and hold on that extraction before it routes every
wire again (``flow/pelmo_rcc/eco.tcl``). It repairs no setup. The last setup
repair the top gets is the tree stage's, on the placement estimate, since
the global-route stage's repair is off at the top (``grt_repair 0``, after
r35's abort). r36's worst path at sign-off shows what that leaves::

    fanout6575/X   (sg13g2_buf_2)   166.6 fF  slew 0.533  delay 0.570
    fanout17646/X  (sg13g2_buf_1)   329.4 fF  slew 2.076  delay 1.645
    fanout6573/X   (sg13g2_buf_1)    76.6 fF  slew 0.492  delay 0.973
    ...
    wire6064/X to wire6057/X, eight sg13g2_buf_2 of 0.25 to 0.28 ns each
    slack -3.0657 (u_refit.lane_valid[1] to u_refit.pending[16], slow, func)

A one-drive buffer at 329 fF is the one capacitance pin of r36's sign-off,
and the buf_1 fanout tree behind it accounts for most of the 156 slew pins.

How it ran
----------

``scripts/eco_setup_probe.tcl`` loads r36's ``5_2_eco.odb`` (after the ECO
stage's second route) with its extraction ``5_2_eco_after.spef``, the flow's
constraints, derates and uncertainty, and propagated clocks, then runs the
ECO stage's ``repair_design`` and a ``repair_timing -setup`` (100% of the
violating endpoints, ten passes) on the same parasitics. It moves and routes
nothing, so the new cells sit where the resizer put them and the 37 new
buffers' nets have no routed parasitics. The figures are the flow's view (one
typical extraction, the slow corner's cells, the flow SDC), not sign-off's,
whose slow corner scales the extraction by 1.12 and gave -3.07 ns on the same
database's successor. Two threads, about 20 minutes::

    env BLOCK=pelmo_rcc FLOW_DIR=flow BUILD_DIR=<scratch> NUM_THREADS=2 \
      PLATFORM_DIR=... SRAM_DIR=... SDC_FILE=constraints/pelmo_rcc_flow.sdc \
      LANE_BUILD_DIR=build/rcc_lane ODB=build/pelmo_rcc/5_2_eco.odb \
      SPEF=build/pelmo_rcc/5_2_eco_after.spef OUT=<scratch> \
      openroad -no_init -threads 2 -exit scripts/eco_setup_probe.tcl

Result
------

==========================  =========  =========  =============
step                        WNS (ns)   TNS (ns)   slew and cap
                                                  violators
==========================  =========  =========  =============
r36 routed, as built        -2.27      -293.3     108
after ``repair_design``     -2.02      -187.2     --
after ``repair_timing``     -0.95      -11.9      22
==========================  =========  =========  =============

``repair_design`` found 133 slew violations and resized 59 cells and put in
37 buffers. ``repair_timing`` found 344 violating endpoints and resized 597
cells (593 up) and swapped pins on 273, with no new buffers, and stopped at
54 endpoints. The worst paths left are the refit prediction into
``u_refit.factor`` (-0.95 ns) and ``rst_pixel_n`` into ``tbl_wdata`` in the
flow SDC's path-delay group (-0.78 ns). The arbiter path of r36's sign-off is
no longer among the worst.

A first attempt without ``set_propagated_clock`` gave -2.01 to -0.85 ns on
ideal clocks and is not used.

Reading and next step
---------------------

About 1.3 ns of r36's top setup miss, and most of its TNS, is sizing that
the flow never did on the routed wires, not logic depth. The ECO stage gets
a ``repair_timing -setup`` after its ``repair_design`` and before the hold
repair, in the next build. The refit prediction's -0.95 ns here is the
remainder that the RTL work on the engine has been about.

Not checked: the probe did not legalize, route or extract after the repair,
so the moved cells' detours and the new buffers' wires are not in its
figures, and hold after the setup repair was not reported. Sign-off was not
run on it.
