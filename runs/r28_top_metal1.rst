r28 to r30: the top's TopMetal1 over the lanes
===============================================

Runs r28, r29 and r30 rebuild the top ``pelmo_rcc`` from its floorplan to
global routing on the lane of r27 (its final timing views and abstract, RTL
of commit d194291), at six threads, in ``build/``. Each was stopped after
global routing: their purpose was to judge the top's routing over the lanes
before detailed routing. Flow commits: r28 57536ff, r29 75183cb, r30 ea53378
with a Metal3 reserve of 0.15 that is not committed (below).

Why
---

r27's top left 14,540 gcells over capacity after global routing, most of them
over the lanes, and 20,628 violations after detailed routing, 8,951 of them
TopMetal1 shorts and 2,609 TopMetal1 spacing faults over the lanes. Over a
lane the top may route only on TopMetal1 between the lane's straps: the
abstract blocks Metal1 to Metal5.

Findings
--------

* The top's TopMetal1 tracks had the platform's pitch of 2.28 um, while the
  layer takes 1.64 um wires at 1.64 um spacing (3.28 um). The stream and
  result pins stood on every such track, 0.64 um apart, and 0.18 um from the
  lanes' straps. Commit 57536ff makes the top's tracks 3.28 um and keeps each
  pin 1.64 um from a strap.
* The global router gave TopMetal1 no capacity over the lanes. r28's report::

    Layer     Direction    Resources     Resources    Reduction (%)
    TopMetal1    Vertical       159871        159871          0.00%
    Total          3535750        863738           24.43%            15 /  8 / 14896

  A trial with one net over one lane abstract (a buffer below the lane, two
  TopMetal1 pins above it) gave TopMetal1 46,708 resources with the
  abstract as written, 46,708 without its supply pins, 157,786 without its
  obstructions, 46,708 with the Metal5 obstruction alone and 157,786 with
  Metal1 to Metal4 alone (Metal5 then partly free). The router takes a
  block's obstruction on one layer as a blockage of the layer above as well.
  With the Metal5 shape dropped from the abstract and put back as an
  obstruction of the top, Metal5 stayed blocked (368,832 against 367,164) and
  TopMetal1 was free (157,786). Commit 75183cb does so for the top
  (``block_route_view`` and ``block_obstructions`` in
  ``flow/lib/common.tcl``); the hand-off abstract is unchanged.
* r29, with that: TopMetal1 resources 534,439, overflow 7,446. Metal2 and
  Metal4 over the lanes went from 2,629 and 2,852 to 1 and 18::

    Metal2          387044        114633           29.62%             1 /  0 / 1
    Metal3          919592        288350           31.36%             5 /  0 / 2238
    Metal4          933050        199792           21.41%             1 /  1 / 18
    Metal5         1138415        229221           20.14%             7 /  0 / 5149
    TopMetal1         534439         13264            2.48%             0 /  2 / 40
    Total          3912540        845260           21.60%            14 /  3 / 7446

  What was left: 4,347 in the spine between x 3,750 and 4,250 um (horizontal,
  capacity 25, usage 26 to 27), and 2,974 horizontal over the lanes, 846 of
  them within 60 um of the pins at the die's edges.
* r30 put the stream pins on every other TopMetal1 track (commit ea53378,
  north span 1,141 um) and, as a trial not committed, lowered the top's
  Metal3 reserve from 0.3 to 0.15::

    Metal3         1154472        324880           28.14%             3 /  0 / 262
    Metal5         1138415        190947           16.77%             4 /  0 / 2931
    TopMetal1         534439         10063            1.88%             0 /  1 /  9
    Total          4147420        829982           20.01%             7 /  1 / 3202

  The spine's overflow fell from 4,347 to 642. The sideways turns over the
  lanes near the pins did not: 2,542 gcells, about 1,900 of them within 311 um
  of the north edge and 640 within 200 um of the south edge. The pin spacing
  was not their cause.
* The route guides of r30 show such a net, ``ref_data[38]``: TopMetal1 only
  in the gcells next to its pin, then Metal5 sideways and Metal4 down 785 um
  over lane 2 to its sink at (4,821, 1,150) um, although the lane blocks
  Metal4 there and the report counts no Metal4 overflow. In the one-net trial
  a sink 600 um to the side was reached on TopMetal1 straight down and
  Metal5 in the free area. The cause is not found.
* Thirty congestion rounds on r30's tree-stage database (a trial script
  outside the flow, no repair) left 3,294 gcells over capacity against
  3,202 after ten. Its guides put 1,338 boxes on Metal5 and 4 on Metal4
  more than 14 um inside a lane, on 168 nets, the stream and result port
  nets among them; none on Metal2 or Metal3. So the vertical runs now use
  TopMetal1, and the sideways turns use the blocked Metal5, which the
  detailed router must then route round.

Not done
--------

No detailed routing, timing or sign-off of these runs. The Metal3 reserve of
0.15 is not committed, since detailed routing was not judged with it.
