Shift stagger
=============

Without a stagger, every flop of the block would toggle on the same
``clk_shift`` edge in shift, and the tester would see the whole block's
current as one peak. We split the flops into five groups and clock each group
one step later than the one before, so that the tester sees five smaller
peaks spread over the period. Group 0 is the top's own logic and group
``k + 1`` is lane ``k``. The delay line ``u_stagger`` (module
``rcc_shift_stagger``, in the top) makes the five group clocks from
``clk_shift``. It delays them only while ``scan_en`` is 1, so capture sees
``clk_shift`` undelayed in every group.

Group clocks
------------

The line is 28 ``sg13g2_dlygate4sd3_1`` cells in series. Every seventh cell
output is a tap, and group ``g`` takes tap ``7g`` through an
``sg13g2_mux2_2`` (``u_stagger.g_group[g].u_select``) whose select is
``scan_en``. With ``scan_en`` at 0 the mux passes ``clk_shift`` instead. Group
0 takes ``clk_shift`` with no cell at all. The 28 delay cells and the four
muxes are kit cells instantiated in the RTL with keep and dont_touch, so
synthesis and every repair leave them as they are.

Each group clock then reaches its registers through one of the top's clock
muxes, which take ``clk_shift`` whenever ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - group
     - ``u_stagger`` output
     - in shift
     - through
     - registers
     - chains
   * - 0
     - ``group_clk[0]``
     - ``clk_shift``
     - ``u_clock_mux_pixel``, ``u_clock_mux_fabric``
     - the top's pixel and fabric trees
     - 8, 9
   * - 1
     - ``group_clk[1]``
     - tap 7
     - ``u_clock_mux_lane0``
     - ``u_lane0``
     - 0, 1
   * - 2
     - ``group_clk[2]``
     - tap 14
     - ``u_clock_mux_lane1``
     - ``u_lane1``
     - 2, 3
   * - 3
     - ``group_clk[3]``
     - tap 21
     - ``u_clock_mux_lane2``
     - ``u_lane2``
     - 4, 5
   * - 4
     - ``group_clk[4]``
     - tap 28
     - ``u_clock_mux_lane3``
     - ``u_lane3``
     - 6, 7

A delay cell takes 0.538 ns to rise at the slow corner and 0.240 ns at the
fast corner, at the smallest slew and load of the kit's Liberty tables. In
the line, where each cell drives the next, it is about 0.57 ns at slow, so
seven cells make a step of about 4.0 ns at slow and about 1.8 ns at fast. The
statement of work asks for 3 ns between groups, which we read at the slow
corner. The extra nanosecond covers the difference between the groups' clock
paths after the line. No single line can hold 3 ns at both corners, because
a 3 ns step at fast would span 27 ns at slow, longer than the period (see
the Shift stagger budget in :doc:`specification`).

Placement and clock feeds
-------------------------

The top's floorplan (``flow/pelmo_rcc/floorplan.tcl``) fixes the 32 cells of
``u_stagger`` at the west end of the spine, between 20 and 80 µm from the
west edge, starting at the spine's mid-height. That is next to the
``clk_shift`` and ``scan_en`` pins. The wires inside the line are then a few
microns long, so its step comes from the cells alone, and the line keeps out
of the crowded middle of the spine.

Each group clock runs from the line to its lane's clock mux, which the placer
puts near that lane's port end at the die centre, about 4 mm away. These nets
carry ``clk_shift`` alone, which the tree builder never sees. It refuses two
clocks on one net (CTS-0114), so the cts stage deletes ``clk_shift`` before
it builds the tree. The cts stage (``flow/lib/cts.tcl``) therefore puts an ``sg13g2_buf_8`` every 400 µm on the straight line from
each select output to its mux (``clock_feed_drivers`` in
``flow/pelmo_rcc/clock.tcl``). Run r31 placed 34 of them. Without them the
select outputs of r24 drove 954 fF. The top's own ``clk_shift`` branch to
the pixel clock mux gets the same buffers (``clock_feed_loads``, 10 over
4,053 µm in r31).

The feed buffers also delay the lanes' ``clk_shift`` in capture, where the
stagger is off. The repair stage after the tree
(``flow/lib/cts_repair.tcl``) compares the lanes' clock pins with the top's
pixel registers in capture and in func, and adds delay cells on the top's
``clk_shift`` mux inputs while the lanes stand more than half a cell later in
capture (none in r31, at 0.093 ns). It then brings the fabric tree within
half a cell of the pixel tree under ``clk_shift`` with delay cells on the
fabric mux's ``clk_shift`` input (three in r31). All of these cells sit on the
test legs of the clock muxes, so functional timing does not change.

Measured steps
--------------

``make check-stagger`` (``scripts/sta_checks.py stagger``) times the whole
block in shift at the slow and the fast corner, on the final netlists and
parasitics of both levels with ``constraints/pelmo_rcc_shift.sdc``. It takes
the clock arrival at every register, sorts the registers into the five
groups, and measures each pair of groups from the latest register of the
earlier group to the earliest register of the later one. It fails when a pair
is less than 3 ns apart at slow, when a pair overlaps at fast (less than the
0.05 ns hold uncertainty apart), or when the span from the top's earliest
register to lane 3's latest reaches the 20 ns period at either corner.

.. list-table::
   :header-rows: 1

   * - run
     - closest groups at slow
     - span at slow
     - fast corner
   * - r23
     - 3.50 ns
     - 17.88 ns
     - passed, figures not recorded
   * - r27
     - 3.42 ns (groups 2 and 3)
     - 18.89 ns
     - passed, figures not recorded
   * - r33
     - 3.444 ns (groups 2 and 3)
     - 18.77 ns
     - passed, figures not recorded
   * - r34
     - 3.390 ns (groups 2 and 3)
     - 18.80 ns
     - passed, closest 1.329 ns (groups 2 and 3), span 8.20 ns
   * - r35
     - 3.119 ns (groups 3 and 4)
     - 17.47 ns
     - passed, closest 1.132 ns (groups 3 and 4), span 7.81 ns
   * - r37
     - 3.296 ns (groups 3 and 4)
     - 17.48 ns
     - passed, closest 1.246 ns (groups 3 and 4), span 7.82 ns

Groups 2 and 3 are lanes 1 and 2. The check's own summary
(``build/checks/stagger/summary.txt``) also lists each group's earliest,
mean and latest register.

Constraints
-----------

In ``constraints/pelmo_rcc_shift.sdc``, ``clk_shift`` is the only clock
defined at a port, and ``test_mode`` and ``scan_en`` are held at 1 by case
analysis, so the muxes of ``u_stagger`` select their taps. Every clock is
propagated, so the line, the feed buffers and the trees are all part of each
register's clock arrival, and the timer sees the stagger as it is built.

Each lane clock mux output carries a generated clock,
``clk_shift_lane0`` to ``clk_shift_lane3``, defined with ``-combinational``
from the ``clk_shift`` port. The timer does not need them to propagate the
delay. They are there so that each lane's chain ports count from their own
group's edge: ``scan_in[2k]``, ``scan_in[2k+1]``, ``scan_out[2k]`` and
``scan_out[2k+1]`` get 8 ns input and output delays on ``clk_shift_lane<k>``
with ``-reference_pin u_lane<k>/clk``. The lane's timing view adds its own
insertion delay from that pin. The top's chains (8 and 9) and every other
port count from the mean arrival of ``clk_shift`` at the top's registers.

The file has one pair of exceptions, false paths from ``clk_shift`` to
``clk_shift_lane*`` and back. These are the functional paths between the top
and the lanes. They carry nothing in shift, for these reasons:

* ``scan_en`` is 1 at the SCE pin of every scan flop, so every flop loads SCD
  and ignores D.
* The clock gates take ``scan_en`` as their test enable, so they are open
  whatever their enable input does.
* Chains are stitched inside one level each, so no Q to SCD link runs between
  groups.

The kit's scan flop checks D whatever SCE is, so case analysis on ``scan_en``
cannot remove these checks, and without the exception they would show the
stagger as hold misses of up to four steps. No exception is needed between
two lane clocks, because no path runs from one lane to another. The mergers
and the seam exchange are registered in the top.

``constraints/pelmo_rcc_capture.sdc`` holds ``scan_en`` at 0. The stagger
passes ``clk_shift`` straight, no generated clock is defined, and every path
between the top and the lanes is timed as one clock with no exception. The
lane's own shift SDC (``constraints/rcc_lane_shift.sdc``) has one clock on
``clk``, since all the lane's flops are one group. The top's flow SDC holds the
stagger's select pins at 0. With ``scan_en`` free the timer would otherwise
see the plain and the delayed clock at each lane and pair the earliest with
the latest.

Hold across groups
------------------

In shift, hold across groups is met by construction. Scan data never crosses a
group, because each chain stays inside its own level. The functional paths
that do cross are the false paths above, and no value launched on them is
ever stored. What remains at a group boundary are the lane chain ports,
which are timed against their own group's clock and met by the tester
keeping to the windows below. Inside each group, the chain links are
ordinary same-clock paths. The flow's hold repair covers them with the
stagger held off, which does not change a path whose two ends are in one
group.

In capture there is no stagger, and the paths between the top and the lanes
are real capture paths, timed for hold like any other. There the feed
buffers matter, and the balance described above keeps the lanes' clock pins
at their functional offset from the top's registers. In r33 the worst
capture hold across a lane boundary was +0.758 ns at slow and the worst
crossing of any mode +0.141 ns at fast (``make check-flat``). The hold misses
that sign-off found in r33's shift and capture modes lie inside group 0 (the
AHB slave's registers on the fabric tree into the pixel-domain register
file), inside the lanes and at the ``ahb_hresp`` port, not between groups.

Tester
------

``scan_en`` and ``test_mode`` may change only after ``clk_shift`` has been
low for a full period. A delayed group clock can still be high after the next
undelayed edge (group 4 falls about 16 ns after ``clk_shift`` at slow), and a
mux that switches while its inputs differ makes a short pulse on its group.
``clk_pixel`` and ``clk_fabric`` must also be low while ``test_mode``
changes, because the top's clock muxes are plain mux cells. The testbench
changes ``test_mode`` this way.

``clk_shift`` runs at 50 MHz (20 ns). The groups launch in order within each
period, and every group must have fallen again before the next edge, which
the span check above covers.

Each chain's ports are timed against its own group's edge. Let ``t`` be the
delay from the ``clk_shift`` edge at the pin to that edge, which is the mean
arrival at the top's registers for chains 8 and 9 and the arrival at
``u_lane<k>/clk`` for lane ``k``'s chains. The constraints then give the
tester these windows in every period, counted from the ``clk_shift`` rising
edge:

* drive ``scan_in`` to change between ``t`` and ``t + 8`` ns,
* strobe ``scan_out`` between ``t + 12`` and ``t + 20`` ns.

Note that ``t`` depends on the corner. A tester program uses one time for
all parts, so a window must hold at both corners, which leaves
``t_slow`` to ``t_fast + 8`` for driving and ``t_slow + 12`` to
``t_fast + 20`` for the strobe. For the stagger steps alone (4.0 ns at slow,
1.8 ns at fast, without the feed buffers, the muxes and the top's tree) that
gives the windows below. Times above 20 ns fall in the next period.

.. list-table::
   :header-rows: 1

   * - group
     - chains
     - ``t`` at slow
     - ``t`` at fast
     - drive ``scan_in``
     - strobe ``scan_out``
   * - 0
     - 8, 9
     - 0
     - 0
     - 0 to 8 ns
     - 12 to 20 ns
   * - 1
     - 0, 1
     - 4.0
     - 1.8
     - 4.0 to 9.8 ns
     - 16.0 to 21.8 ns
   * - 2
     - 2, 3
     - 8.0
     - 3.6
     - 8.0 to 11.6 ns
     - 20.0 to 23.6 ns
   * - 3
     - 4, 5
     - 12.0
     - 5.4
     - 12.0 to 13.4 ns
     - 24.0 to 25.4 ns
   * - 4
     - 6, 7
     - 16.0
     - 7.1
     - none
     - none

The stagger spreads group 4 by 8.9 ns between the corners, more than the
8 ns that the port budgets leave the tester, so the budgets alone give lane
3's chains no common window at 50 MHz. The true windows are wider by the
margin of the real port paths over their budgets, but no report states that
margin yet. The measured ``t`` of every group at both corners, and the port
paths' slack in shift at both corners, settle the tester's times:

In r34 (``make check-stagger`` on the final netlists) the groups' mean clock
arrivals were 4.63, 9.29, 13.74, 17.62 and 21.84 ns at slow and 2.07, 4.09,
6.01, 7.71 and 9.52 ns at fast, so group 4 moves 12.3 ns between the corners,
more than the step delays alone suggest, and lane 3's chains have no common
strobe time at 50 MHz. In r35 the means were 4.51, 9.26, 13.65, 17.89 and
21.47 ns at slow and 2.01, 4.05, 5.94, 7.92 and 9.42 ns at fast, so group 4
moves 12.0 ns between the corners and the window is still missing. In r37
(the release run) the means were 4.55, 9.25, 13.60, 17.75 and 21.52 ns at
slow and 2.03, 4.04, 5.92, 7.83 and 9.45 ns at fast, so group 4 moves
12.1 ns between the corners. The scan
port slack in shift at both corners comes from ``make shift-reports``.
