r35 route probes: detailed-route rounds and global-route congestion rounds
==========================================================================

The top's detailed route has stopped after two rounds since r27
(``drt_iterations 1`` in ``flow/pelmo_rcc/route.tcl``), on the reasoning that
routing on a global route with thousands of gcells over capacity is no
closure. r35's route ended with 10,967 violations after those two rounds, and
12,000 after the ECO stage routed every wire again. Two probes on r35's own
databases asked what more rounds give, and whether the global router's
congestion rounds cause the port nets' turns at the die's edge.

How they ran
------------

Both ran in a separate worktree and build folder, on copies of r35's
``4_cts.odb`` and ``5_1_grt.odb`` (commit a69f149's top, the lane views of
r35), by calling OpenROAD on ``flow/lib/grt.tcl`` and ``flow/lib/drt.tcl``
with the variables of ``flow/flow.mk`` at four threads, with one line of
``flow/pelmo_rcc/route.tcl`` changed for each. Make was not used. Neither
probe ran the ECO stage, the final stage or sign-off: the figures are the
detailed router's own counts and its report ``5_route_drc.rpt``.

Probe 1: fifteen rounds on r35's global route
---------------------------------------------

``drt_iterations 14`` (rounds 0 to 14) on r35's ``5_1_grt.odb``. Violations
after each round::

    34,775  10,967  10,160  1,538  1,097  1,018  944  923  910  890  882  874  860  853  846

The first two rounds equal r35's own (34,775 and 10,967 at eight threads).
Rounds 0 to 2 took 11.2 to 11.7 minutes each at four threads, round 3 4.4
minutes, and every later round under a minute; all fifteen took 42.5
minutes. After round 1 the violations lay on every layer (Metal2 3,824,
Metal3 2,843, Metal4 910, Metal5 2,148, TopMetal1 1,239). After round 14
every one of the 846 is on TopMetal1: 829 shorts, 13 spacing faults and 4
rechecks. All lie within 300 um of the north or south edge of the die, at x
3,422 to 4,409 um, between stream and result port nets (``cam_data``,
``ref_data``, ``sum_data``) and between them and the top's VDD and VSS
straps. The spine routed clean.

Reading: the spine's and the lanes' own violations are the router's normal
early state, cleared by rounds that r35 did not run. What stays is the port
nets over the lanes' SRAM strip next to the die's edge, where the lane
blocks Metal5 over its SRAMs and TopMetal1 is the only layer the top has:
the global route's Metal5 turns there (2,614 of r35's 2,771 overflow) cannot
be routed, and the router puts the nets' sideways runs on TopMetal1 across
its neighbours.

Probe 2: no congestion rounds in global route
---------------------------------------------

``grt_iterations 0`` on r35's ``4_cts.odb`` (the stage's antenna diodes and
filler as usual), then the same fifteen detailed-route rounds. The global
route's overflow::

    case                      total   Metal3  Metal5  gcells over the lanes  of them within 300 um of the edge
    r35, ten rounds           2,771      --    2,614   2,249                  2,236
    probe 2, no rounds        3,289   1,153    1,963     935                     41

Without the rounds the port nets' turns at the die's edge are nearly gone
(41 gcells against 2,236, and port nets appear 48 times in the lane gcells'
net lists against 2,307). The overflow moves to the spine (1,178 gcells,
Metal3) and to the lanes' edges next to it (y 640 to 741 um and 1,260 to
1,300 um), where spine nets spill over the lanes. Violations after each
round::

    35,835  12,731  11,872  4,089  2,773  2,385  1,778  1,558  1,190  1,160  736  683  543

(the probe was still routing round 13 at landing; its rounds ran beside the
release run and took up to 42 minutes each). After round 12 the 543
violations lay on Metal2 129, Metal3 24, Metal4 42, Metal5 34 and TopMetal1
314. From round 10 on probe 2 is below probe 1 (736 against 882 after round
10), with less than half of probe 1's TopMetal1 faults; its spine faults
were still falling.

Change
------

The top's ``drt_iterations`` goes from 1 to 14 (``flow/pelmo_rcc/route.tcl``),
for the route stage and the ECO stage's second route alike. On r35 that cut
the router's leftovers from 10,967 to 846, all of them on TopMetal1 at the
port nets, for about half an hour more of routing at eight threads in each
of the two stages. ``grt_iterations`` stays at 10: probe 2 had not ended,
and the spine's faults it leaves are not yet known.
Neither change was in the release run (r36), which was built with two
rounds.

Open
----

- The port nets' sideways runs in the lanes' SRAM strip (probe 1's 846). The
  global route's rounds put the turns there; without rounds they nearly
  vanish but the spine overflows and its violations clear more slowly.
- The ECO stage, the final stage and sign-off were not run on either probe,
  so their DRC, LVS, antenna and timing figures are unknown.
