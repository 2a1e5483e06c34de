r36 study: the port nets' TopMetal1 tracks over the lanes
=========================================================

The 199 stream and result port nets of the top (``cam_*``, ``ref_*``,
``clk_pixel`` on the north edge, ``res_*`` and ``sum_*`` on the south edge)
each run from a TopMetal1 pin on the die's edge across a lane to a buffer in
the spine. Over a lane the top has only TopMetal1, so any sideways step there
ends up as a TopMetal1 jog across its neighbours' tracks. r36's detailed route
(two rounds) left 1,345 TopMetal1 violations, and fifteen rounds on r35 left
846, all of them at these nets by the die's edge. We measured, on r36's
databases, whether the pins, the straps, the obstructions or the buffers force
those turns, and tried the buffers and the router's rounds in global route.
The databases are r36's top (built from the scripts of commit bd650ca; later
commits change only the detailed-route rounds in ``flow/pelmo_rcc/route.tcl``)
and the lane abstract that it read.

Cause
-----

Nothing in the geometry makes a port net turn. Every pin stands on the top's
3.28 um TopMetal1 grid, and its track is clear of every TopMetal1 shape, with
half a wire and one spacing (2.46 um) to spare, from the die's edge across the
lane and into the spine down to its buffer's row. Over the corridor the only
TopMetal1 on the lanes is the lanes' own 15 um strap pairs at 75.6 um pitch,
since the top's straps there stop in the spine (744.03 to 1,266.93 um). Each
pin's gcell column holds one to three free tracks and no column holds more
pins than free tracks. No port net reaches a lane pin: each connects its pin,
its buffer and, after global route, antenna diodes in the spine.

The turns come from the global router. Legalization leaves 135 of the 199
buffers outside their pin's gcell column (place log: 188 were in it before
legalization), because the spine's outermost rows are 92% to 96% full over the
corridor. Only 9 of the 145 north buffers and 2 of the 54 south buffers stay in
the outermost row. A buffer outside the column needs a sideways step, and the
congestion rounds move such steps over the lanes, where Metal5 has no capacity.
With the port nets alone and r36's buffers, the overflow grows from 24 to
3,332 over ten rounds. With every buffer in its pin's column the port nets
alone route straight with no overflow, before and after ten rounds.

In the whole design that is not enough. Before any round the spine overflows
in its middle (x 3,500 to 4,500 um, right under the corridor), and spine nets
spill over the lanes' inner edges and into a few port columns. The ten rounds
then turn 92 of the port nets sideways at the die's edge, although every
buffer is in its column and the columns are nearly free again at the end
(other nets keep TopMetal1 in 19 of their gcells over the lanes). Our reading
is that the router counts a sideways gcell over a lane, whose capacity is 0,
as one more unit of overflow, like one in the spine.

Figures
-------

Pins, tracks and buffers, r36 (``4_cts.odb``, ``5_1_grt.odb``), measured with
``scripts/port_tracks.py``:

.. list-table::
   :header-rows: 1

   * - item
     - north
     - south
   * - pins (x, um)
     - 145 (3,025.80 to 5,020.04)
     - 54 (3,642.44 to 4,409.96)
   * - pins off the 3.28 um grid, tracks blocked over the lane or in the spine
     - 0
     - 0
   * - nearest strap edge to a pin wire
     - 1.70 um or more (spacing 1.64 um)
     - 1.70 um or more
   * - gcell columns with a pin, with two pins
     - 134, 11
     - 52, 2
   * - free tracks in a pin's column
     - 1 to 3, never fewer than its pins
     - 2 or 3
   * - free tracks between the straps around the pins
     - 313 (3,018.76 to 5,028.44 um), 290 of them in 135 strap-clear columns
     - 127 (3,623.68 to 4,423.52 um), 117 in 55 columns
   * - pin slots of the floorplan's rule (every other track, strap-clear column)
     - 145 in the corridor, all taken
     - 54 taken
   * - buffers in the pin's column at the tree stage
     - 50 (median 1 column off, at most 42)
     - 13 (median 1 column off, at most 7)
   * - buffers in the spine's outermost row, rows used
     - 9, 14 rows (1,213.38 to 1,262.52 um)
     - 2, 12 rows (744.66 to 790.02 um)
   * - buffer cells
     - 120 buf_1, 22 buf_2, 1 buf_8, 2 buf_16 (313 um of row)
     - 49 buf_1, 4 buf_2, 1 buf_4 (108 um of row)
   * - outermost row filled over the corridor (no filler)
     - 96% (1,922 of 2,010 um)
     - 93% (1,867 of 2,010 um)

Global-route trials on a copy of r36's ``4_cts.odb`` with the top's settings
(``scripts/port_route_trial.tcl``, two threads, no repair, buffers moved but
not legalized). "Straight" counts the nets whose guides over a lane are one
TopMetal1 column. ``sum_data[5]`` stands in the channel's first column and
goes down on Metal2 and Metal4 there, so it never counts as straight:

.. list-table::
   :header-rows: 1

   * - case
     - rounds
     - straight (of 199)
     - sideways gcells over the lanes
     - overflow
     - gcells over capacity within 300 um of the edge
   * - r36 as built (``5_1_grt.odb``)
     - 10
     - 99
     - 2,754
     - 2,864
     - 2,258
   * - port nets alone, r36's buffers
     - 0
     - 182
     - 24
     - 24
     - --
   * - port nets alone, r36's buffers
     - 10
     - 79
     - 3,441
     - 3,332
     - 2,573
   * - port nets alone, buffers in the pin's column
     - 0 and 10
     - 198
     - 0
     - 0
     - 0
   * - all nets, r36's buffers
     - 0
     - 181
     - 68
     - 3,399
     - 57
   * - all nets, buffers in the pin's column
     - 0
     - 190
     - 42
     - 3,345
     - 40
   * - all nets, buffers in the pin's column
     - 10
     - 106
     - 2,501
     - 2,826
     - 2,229

Where the overflow lies (``scripts/grt_overflow_regions.py``)::

    5_1_grt_congestion.rpt: 2646 gcells, overflow 2864
      Horizontal channel         gcells    36  overflow    41  with a port net    36
      Horizontal lane, die edge  gcells  2258  overflow  2378  with a port net  2258
      Horizontal lane, inner     gcells     8  overflow    13  with a port net     2
      Horizontal spine           gcells   344  overflow   432  with a port net    89
    all nets, buffers in the pin's column, no rounds: 2056 gcells, overflow 3345
      Horizontal channel         gcells    13  overflow    20  with a port net     2
      Horizontal lane, die edge  gcells    40  overflow    40  with a port net    40
      Horizontal lane, inner     gcells   811  overflow   970  with a port net     0
      Horizontal spine           gcells  1072  overflow  2159  with a port net     4
      Vertical   lane, inner     gcells    22  overflow    26  with a port net     0
      Vertical   spine           gcells    98  overflow   130  with a port net     0

In the second case the spine's overflow lies between x 3,500 and 4,500 um
(1,169 of its 1,170 gcells). Without rounds, eight port nets turn over a lane
there: ``cam_data[54]`` and ``res_data[4]`` by one gcell (two pins share
their column), and ``ref_data[9]`` to ``[11]``, ``[17]``, ``[18]`` and
``sum_data[4]``, the pins nearest the channel, go six to eight gcells
sideways to it.

r36's detailed route, ``5_route_drc.rpt`` and the route log::

    [INFO DRT-0199]   Number of violations = 34856.
    [INFO DRT-0199]   Number of violations = 10970.

Of the 10,970, 1,345 are on TopMetal1 (1,213 shorts, 132 spacing faults),
every one within 300 um of the north or south edge at x 3,343 to 4,399 um.
Of these, 1,337 involve a port net, 925 a lane's VDD or VSS strap and 415 two
port nets.

Proposed fix
------------

The pins, the strap pitch, the corridor and the obstructions can stay as
they are. Every net needs one track straight down (145 north, 54 south), and
the corridor has 313 free tracks on each edge. Two things must change.

#. Each buffer stays with its port-net pin in its pin's gcell column, in the
   outermost row or, for the wide cells, the next one. The place stage moves it
   there already, so the change is to keep it there through each
   legalization (place, tree and the global-route stage's diode placement),
   for example by moving it back and holding it FIRM during
   ``detailed_placement``. These buffers take 313 um of the north row and
   108 um of the south row over the corridor, in rows that are 92% to 96% full,
   so about that much of other cells moves one row inwards.
#. The rounds must leave the port nets alone. After global routing, each port
   net's guides are replaced with its straight column (TopMetal1 from the pin
   to the buffer's gcell and the via stack there), which is what the global
   router gives when it routes the port nets alone on the same placement. On
   the last trial the other nets then keep TopMetal1 in 19 gcells of the pin
   columns, and only 2 of those (the column at x 3,326 um, at the north lanes'
   spine edge) would exceed the free tracks.

What it costs elsewhere:

- The spine's demand (specification, Floorplan, Routing across the spine)
  does not change, since it counts the top pins from their positions and no
  pin moves. Each buffer moves by the column offset above, a median of 6.6 um
  north and 10.2 um south, and at most 302 um for one north net.
- The IR grid does not change, since no strap moves.
- The lanes' pins do not change. The buffers already stand over the 595 of
  each lane's 1,060 pins (Metal2 and Metal4) that enter the spine under the
  corridor.

One pin per gcell column would give each buffer a column to itself. That is
not needed, since two sg13g2_buf_1 fit in 7.2 um, and it does not fit: the
north pins would need 145 strap-clear columns, and the corridor has 135. It
would take one more corridor pair on each north lane (75.6 um each) or
narrower corridor straps, either of which changes the lane's grid and its IR
drop.

Not checked
-----------

- Neither change was built into the flow or run through a stage. The buffers
  in the trials were moved by the trial script and overlap other cells, and
  the guide replacement was judged only by counting gcells. It was not
  written to a database or routed.
- No detailed route ran, so the claim that straight guides give a clean
  TopMetal1 route by the die's edge is not tested, and neither is the router's
  access to the buffer pins under the lanes' edge.
- Timing, IR drop and placement legality with the buffers held were not
  measured.
- The trials ran without the stage's repair and antenna steps, on the tree
  database, so their overflow differs from the stage's (r36's own route:
  2,864).
- Why the router turns nets whose column is free at the end was not traced in
  its code.

Trials after the study
----------------------

Two trials followed, each judged at global route.

Buffers held in their columns through the flow. Commit 13292d7 (branch
``closure-next``, not merged) puts each edge port buffer back into its pin's
gcell column before every legalization of the place, tree and global-route
stages and holds it FIRM while the legalizer runs
(``flow/lib/edge_buffers.tcl``). Built from r36's global placement at three
threads: 189 of 198 buffers in their column after placement and 190 of 199
after the tree (``clk_pixel``'s port has no buffer of its own before the tree),
and the global route's overflow 2,837, of which 2,214 gcells lie over the
lanes by the die's edge (r36: 2,864 and 2,258). ``scripts/port_tracks.py``
counts 102 of the 199 port nets straight over the lane (r36: 99).

Pins drawn to the spine. ``scripts/port_pin_trial.tcl`` stretches each north
and south port pin on TopMetal1 from the die's edge to the spine's edge, on a
copy of that build's tree-stage database, and routes with the top's settings
and ten rounds at two threads: overflow 2,681, 2,088 gcells over the lanes by
the die's edge, 107 of 199 port nets straight. The router still turns the
port nets on Metal5 over the lanes, for example ``cam_data[43]`` at y 1,836
to 1,843 um.

Both agree with the study's whole-design trial: a buffer in its column is
not enough while the ten rounds move port nets sideways. The other nets
that take TopMetal1 in the port columns over the lanes come from the spine's
overflowing middle, under the corridor. What is left to try is the study's
second change (the port nets' guides replaced with their straight columns
after global route), or less demand in the spine's middle (the
specification's spine demand table), which would also keep spine nets off
the lanes. Neither was tried. The held buffers stay on the branch, since by
themselves they changed nothing.
