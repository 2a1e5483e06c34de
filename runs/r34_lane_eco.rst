r34 lane ECO: repair on the routed lane's extraction
====================================================

The lane's open items have stood unchanged since r27: setup, hold, slew,
fanout and clock slew. We traced each of them in r34's routed lane and tried
an ECO stage (``flow/rcc_lane/eco.tcl``) on r34's databases. No version of the
stage closes the lane yet, and the last one stops before it writes its
database.

How it was run
--------------

The stage ran on a copy of r34's ``5_2_eco.odb``, which is r34's
``5_route.odb`` after the stage's antenna round (no antenna was left, so that
round is skipped). OpenROAD was called with the variables of
``flow/flow.mk`` at three threads, through a copy of ``flow/lib/eco.tcl`` that
loads that file in place of ``5_route.odb``. Make was not used, since the
scripts ahead of the ECO stage changed after r34 and make would have rebuilt
the lane from synthesis. ``flow/lib/finish.tcl`` ran the same way, and then::

    signoff run signoff/rcc_lane.toml --only timing,electrical,clocks -j 3

Causes
------

**Sign-off parasitics.** Sign-off times the slow corner with the extraction's
capacitance times 1.12 and the fast corner with 0.88. Every repair of the
flow runs on estimates, and the final stage reports one nominal extraction for
both corners (-1.14 ns setup where sign-off finds -1.85 ns). The ECO stage
reads the scaled sets and then gives sign-off's own figures (-1.85 ns and
-0.10 ns on r34).

**The hold cell on the worst path.** The path starts at ``column_new[1]``
of the blur, which synthesis named ``seam_hi_out_data[1]``. Its register
drives the seam ports, the line buffer's ``A_DIN[1]`` and the blur adders.
The delay cell ``hold14962`` (0.87 ns at slow) was not put there for the seam
ports, whose hold had 0.60 ns to spare after the tree and 0.55 ns in the
final lane. It was put there for ``A_DIN[1]``, whose Liberty hold is 0.87 ns
at slow while the SRAM's clock pin comes 0.24 ns after the register's. Design
repair had already hung ``A_DIN[1]`` and the adder's inverter behind one slew
buffer, so the hold delay went ahead of both. On bits 46 and 59 the hold cells
stand ahead of a wire buffer that drives ``A_DIN`` and both seam ports, which
is the output setup miss on ``seam_hi_out_data[46]``. The port budgets are
not the cause, and the constraints stay as they are. Eight such hold cells lay
on failing setup paths.

**The rest of the setup miss.** Behind the hold cell the path is a ripple of
16 ``o21ai``/``nand2`` gates through two adders (``new_vertical`` into
``sum_corner``), and the capture register is clocked 0.27 ns before the
launch register. In the ECO's first round, sizing took the path to -0.42 ns
before routing.

**Hold on the scan data pins.** ``u_table_port.command_wdata`` lies behind the
write-data clock gate, 0.33 ns after ``u_interpolator.bank_sum``, which feeds
its SCD pins. The flow's 0.05 ns hold margin on the global-route estimate did
not cover the extraction at 0.88 times its capacitance.

**Fanout of the gated roots.** The roots of the gated clocks of
``u_table_port.u_wdata_gate``, ``u_blur.u_seam_hi_gate`` and
``u_compare.u_sampler`` drive 32, 16 and 16 leaf buffers. Their trees are
short, and the tree builder put no buffer between root and leaves, which we
take to follow from the 250 um between buffers.

**Clock slew on seam_lo_column.** The 90 registers of
``u_blur.seam_lo_column`` are spread from x = 1,356 um to 2,828 um. The tree
builder hung 15 of the 16 pins over the limit, at x = 2,605 um to 2,683 um, on
four leaf buffers at x = 1,976 um to 2,000 um, which left them at the end of
some 650 um of wire.

**Shift and capture setup.** The reset tree from ``rst_n`` carries
``sg13g2_nand3_1`` and ``sg13g2_buf_1`` stages on 50 to 120 fF nets
(1.02 ns of slew on ``_112282_``), and the reference register of the shift
budget is clocked 0.32 ns after the capture register. Why the same endpoints
pass in func was not traced.

Trials
------

===========================  ==========  ==========  =======  ======  ==========  ===========  ==========
run                          setup (ns)  hold (ns)   output   slew    fanout      clock slew   port skew
                                                     setup    pins    pins        (ps)         (ns)
===========================  ==========  ==========  =======  ======  ==========  ===========  ==========
r34, sign-off                -1.845      -0.091      -0.551   165     3           345.5        0.27
ECO one round, sign-off      -2.089      -0.536      +0.169   86      0           112.9        0.78
ECO two rounds, own timing   -3.55       -0.28       --       --      --          --           --
===========================  ==========  ==========  =======  ======  ==========  ===========  ==========

Slack is the worst of the three modes, and the two-round version was not measured beyond its own session's slack. The first ECO row is an earlier
version of the stage (one round, split buffers at the centre of their loads),
run through the final stage and sign-off. It cleared the fanout, the clock
slew and the output setup, but two faults broke the rest:

::

    fail setup/func/slow_1p08V_125C: -2.089 ns, rst_n to u_blur.sum_corner[0][0]$_DFFE_PP_/D; 1480 of 12311 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.51957 ns, u_blur_fifo.entry[6][7]$_DFFE_PP_/Q to u_blur.seam_hi_column[43]$_SDFF_PN0_/SCD; 219 of 12311 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_pixel: 0.77926 ns (at most 0.5), u_blur.seam_hi_column[69]$_SDFF_PN0_/CLK at 3.491, mean 2.712

Nets that the ECO makes have no parasitics in its session (EST-0027), so
repair takes them as bare pins. Design repair put an ``sg13g2_buf_1`` fanout
buffer on the reset tree that met 0.26 pF after routing (1.3 ns). The two
split buffers of the seam_hi root were legalized up to 320 um from the centres
of their loads, and that branch came 0.8 ns late.

The committed stage places the split buffers beside the root, frees the cells
within 20 um of the new clock buffers for legalization (the largest move fell
from 390 um to 51 um), and repairs in two rounds, the second on a new
extraction. Its first round ended at -0.42 ns and +0.05 ns in its own timing,
but the extraction after routing read -3.55 ns (1,137 endpoints) and -0.28 ns.
The new ``sg13g2_buf_1`` buffers of design repair again drove 0.27 pF and
0.38 pF on the reset and scan-enable trees, and the ripple's nets came out at
up to 119 fF (30 to 48 fF before). Its resized gates were free to move in a
legalization that held every other cell, and one cell of that step moved
292 um. We did not trace which. The second round repaired to -2.38 ns, and its
legalization then stopped with DPL-0036 on five cells that the round had
changed (``u_table_port.command_wdata[39]`` and four seam output buffers), so
the stage wrote no database.

Open
----

The stage is not ready for a build. Its next version should legalize every
step with the nearby cells free, and leave design repair to the second round
or limit it to resizing in the first, so that no buffer is chosen on a bare
net. The ripple path needs more than sizing, either useful skew on the
``sum_corner`` registers or a registered ``new_vertical`` in the RTL, which
would be a change after freeze.

The tree setting of 100 um between buffers (``flow/rcc_lane/clock.tcl``) was
tried on r34's ``3_place.odb`` with the tree stage alone. No clock buffer then
drove more than 8 loads (three in r34), for 1,763 tree buffers against 1,409.
Registers more than 400 um from their leaf buffer stayed as many (55 against
53), so the setting does not cure the seam_lo branch. The stages after the
tree were not run with it, and its latency, skew and timing are unknown.
Nothing here ran DRC, LVS, antenna or routing checks on an ECO result, and the
top was not rebuilt on it.
