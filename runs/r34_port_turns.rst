r34 study: the port nets' turns over the lanes
==============================================

r34's first global route left 2,321 gcells over capacity over the lanes
(2,528 overflow), nearly all of them on the stream and result port nets of
the north and south edges, within 300 um of the die's edge. We looked for the
cause on copies of r34's databases and tried the fix in global route only.
Every trial ran OpenROAD 26Q2 at two threads with the top's global-route
settings (Metal2 to TopMetal1, clock Metal3 to TopMetal1, reserves Metal2
0.65, Metal3 to Metal5 0.15, TopMetal1 0, ten congestion rounds), without the
repair that follows in the stage.

What the nets do
----------------

Each port net runs from its TopMetal1 pin on the die's edge to its buffer in
the spine's outermost row. Over a lane the router has two or three TopMetal1
tracks in a 7.2 um gcell column and no horizontal track at all. The guides
step sideways on Metal5 every few gcells and go down on TopMetal1 in another
column. Some walk to the channel between the lanes (x 4,003.7 to 4,043.5 um)
and go down it on Metal4 and Metal2. A sample from r34's ``5_1_grt.odb``:

==============  ===========  ==================  ===========  ==============================
net             pin x (um)   buffer (um)         columns off  guides over the lane
==============  ===========  ==================  ===========  ==============================
cam_data[20]    3,609.6 N    3,572.6, 1,241.9    5            TopMetal1, one Metal5 turn
ref_data[56]    4,403.4 N    4,405.0, 1,241.9    0            eight Metal5 turns, Metal4 in
                                                              the channel
ref_data[70]    4,508.4 N    4,513.4, 1,204.1    0            TopMetal1, two Metal5 turns
cam_data[48]    3,839.2 N    3,838.6, 1,226.8    0            five Metal5 turns
res_data[3]     3,839.2 S    3,838.1, 776.9      0            Metal5 turns, Metal4 in the
                                                              channel
==============  ===========  ==================  ===========  ==============================

Every pin is on TopMetal1, on a track of the top's 3.28 um grid, on the die's
edge. The lane's route view blocks Metal1 to Metal4 and the top's stand-in
blocks Metal5, as intended; TopMetal1 over a lane has no blockage but the
straps.

Cause
-----

The turns come from the router's congestion rounds, and a few nets that must
turn at the edge start them. With the 199 port nets alone on r34's tree-stage
database (every other net removed, the spine empty), global route gives 2,660
gcells over the lanes (2,837 overflow), the same picture as r34. Before the
rounds the same nets overflow 325 gcells, and with half of them 5, 337, 695
and 1,625 after 0, 1, 3 and 10 rounds. One net alone goes straight down.

Two things start it:

- Straps in a pin's gcell column. r34's own TopMetal1 pairs (3 um, 75.6 um
  pitch) ran over the lanes from 7.5 to 2,002.5 um, put in after the pins
  were placed. 44 of the 199 pins stood on tracks under them, and the columns
  at x 3,837.6 and 4,140.0 um had no track left for cam_data[48], res_data[3]
  and ref_data[24] (300 gcells of vertical overflow before the rounds).
- Buffers outside the pin's column. Legalization left 135 of the 199 buffers
  up to eleven columns away, and the router may put that turn at the die's
  edge (57 such turns before the rounds without any top grid).

Once anything over a lane overflows, the rounds reroute port nets, and a
rerouted net takes sideways Metal5 gcells over the lane as readily as a
TopMetal1 column in which another net already runs. We read this as the
router's cost, which rises with the use of a column's few tracks and is
bounded for a gcell over capacity, but did not trace it in the code. The
overflow then spreads with each round, which is why the nets whose buffer
stood in the pin's column overflowed as much as the others.

Ports-only trials on r34's tree-stage database, ten rounds unless noted:

=====================================================  =====================
case                                                   gcells over capacity
=====================================================  =====================
r34's grid, pins and buffers                           2,660
no rounds                                              325
buffers moved into the pin's column                    2,635
top grid removed                                       2,278
top grid removed, buffers in the pin's column          0 (0 with no rounds)
=====================================================  =====================

The committed grid
------------------

The committed grid (``flow/pelmo_rcc/pdn.tcl``, ``flow/rcc_lane/pdn.tcl``) was
built on a copy: the lane's grid and abstract on r34's placed lane, the top's
pins by its floorplan code and its grid on r34's tree-stage top. Its corridor
covers the port columns. All 199 pins stand on tracks clear of every strap,
the north pins span 1,843 um and the south 722 um, and the top's dense 6 um
pairs run over the lanes only outside that span. The corridor's own straps
stop in the spine (747.8 to 1,266.6 um).

The router still finds three pins whose column the lanes' 15 um corridor
pairs cover (ref_data[24], [36] and [48], at x 4,232.8 um and every 151.2 um
from there), and four more nets turn at the edge beside them. With the
buffers in the pins' columns that is 10 gcells over capacity before the
rounds and 3,052 after ten. With the change below, 0 and 0.

Change
------

- ``flow/pelmo_rcc/floorplan.tcl``: a pin slot is taken only where the pin's
  gcell column (``route_gcell``, 7.2 um, in ``setup.tcl``) touches no lane
  strap. The north pins now span 1,994 um, the south 768 um.
- ``flow/lib/place.tcl``: each edge buffer is placed so that its pin on the
  port net falls in the pin's column, then fixed and set dont_touch. On the
  same copy, with the buffers back at ``sg13g2_buf_1``, 189 were fixed, 10
  over the channel's placement blockage were left to the legalizer, and
  ``check_legal`` passed.

Whole design
------------

The same trials with every net, buffers moved into their pins' columns (not
legalized):

===============================================  ========  =========  ========
case                                             total     lanes      spine
===============================================  ========  =========  ========
r34 as built (its log)                           3,270     2,321      639
committed grid and pins                          9,399     2,273      4,248
committed grid, new pins                         9,230     1,957      4,335
and Metal1 to TopMetal1 vias in 7 columns        2,909     2,079      567
===============================================  ========  =========  ========

Total is overflow, lanes and spine are gcells over capacity. The committed
grid drops a via stack from each TopMetal1 strap to every Metal1 rail across
its whole width, which takes Metal2 from 387,044 to 298,866 resources and
Metal4 from 933,050 to 731,229, and the spine overflows six times as much.
With ``-max_columns 7`` on the top's Metal1 to TopMetal1 connection, as the
lane has, Metal2 is back to 370,020 and Metal4 to 898,628. That change is not
committed, since its IR drop was not checked.

With the spine over capacity the rounds still turn the port nets: 92 of them
run sideways over a lane in the last trial, every buffer in its pin's column.
Before the rounds that trial had 2,311 gcells over capacity over the lanes,
only 105 of them on port nets; the rest were spine nets cutting across a
lane. After ten rounds every one of the 2,079 left carries a port net. The
port nets alone on the same database route with no overflow. So the change
removes the turns that the port nets start themselves, but the spine's
overflow still starts rounds that turn them, and that part is not solved.

Not done
--------

No place, tree or route stage was run with the change; the buffers of the
whole-design trials were moved by a script and overlap other cells. The IR
drop of the grid with seven via columns, detailed routing and timing were not
checked.
