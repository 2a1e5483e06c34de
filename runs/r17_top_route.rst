r17: the top's global route and first detailed route
====================================================

Run r17 took ``pelmo_rcc`` from synthesis through global route with the flow of
commit 80d4dc0 (RTL of 0cd7304), on the lane abstract of that time and the lane
views of an earlier run. It stopped in detailed route. Two causes came out, and
both are fixed in commit d20b80c.

After the tree
--------------

Hold repair may no longer take setup slack (commit 2e27551), so the 16 ns of
delay cells on the held AHB words of r11 are gone. After the tree and repair the
top missed setup by 8.22 ns (TNS -19,000.71 ns) and hold by 0.54 ns (TNS -4.35
ns) on the placement estimate. The setup misses are of three kinds::

    test_mode -> u_lane3 (clk_shift)                        -8.216
    u_refit.update_cycle -> tbl_wdata[60]                  -6.837
    held_index[2] -> u_refit.table_location[9] (10 ns max) -4.280

The first is ``test_mode`` into the lanes, a path that no sign-off mode
contains, since ``test_mode`` is a constant there. The flow constraints now
drop setup paths from ``test_mode``. The second is the refit engine's node
update, which forms ``w * e`` in the shared multipliers, adds the rounding,
shifts, adds the node and clamps it in the cycle after the error register
loads, about 16 ns at the slow corner. It needs an RTL change (a second cycle
for the update, with an exception proved by assertion, or a pipeline register)
and is not made yet. The third is the AHB crossing into ``u_refit``, whose path
runs through the same address and multiplier logic.

The hold misses are capture-mode paths from the fabric tree to the pixel tree.
Under ``clk_shift`` the fabric registers are clocked 2.08 ns before the pixel
registers at the fast corner (1.656 ns against 3.739 ns). The tree builder
sees the functional clocks alone, so the ``clk_shift`` net to the two root muxes
is left as placed, and the pixel tree, which spans the die, is the longer one
(0.70 ns against 1.28 to 1.47 ns under the functional clocks). Delay cells on those paths would break the 10 ns bound of the AHB
crossing, so hold repair leaves them. The fix is in the clock, by delaying the
fabric tree's test-mode input to match, and is not made yet.

Global route
------------

With half of Metal3 reserved, ten congestion rounds left 224,000 gcells over
capacity. Every horizontal net between the top's logic and the lane pins runs
in the 317.52 um spine, and Metal3 there was 110% used::

    Metal2     217612   150265   69.05%    1 /  5 /  26568
    Metal3     375209   413235  110.13%   10 /  1 / 144070
    Metal4     518787   179326   34.57%    1 /  9 /  18777
    Metal5     636896   403468   63.35%    9 /  0 /  33376
    TopMetal1   86583     3282    3.79%    1 /  2 /   1041

An earlier try with 30 rounds took about two minutes a round, so the top now
routes with 10 rounds and skips the repair rounds on the route
(``flow/pelmo_rcc/route.tcl``), and it reserves 30% of Metal3 instead of 50%.
Timing on the global-route parasitics, with no repair on them, was -13.17 ns
setup and -1.35 ns hold.

Detailed route
--------------

The router stopped at once::

    [ERROR DRT-0073] No access point for u_lane0/cam_data[0] (rcc_lane).

The lane abstract blocked each of Metal1 to Metal5 over the whole lane, its
Metal2 pins included. The Metal2 obstruction now starts 0.21 um above the
highest pin (y 0.93 um), so the top reaches each pin along Metal2 from outside
the lane. This is a weakness to keep in mind: the abstract is written from the
placed lane and does not show the lane's own Metal2 wires below y 0.93 um next
to its pins, so the top's router may route there. Only the merged GDS shows
such a short, in the top's DRC and LVS.

r18
---

Run r18 repeated r17 from the floorplan with commit d20b80c: the Metal2 pins
reachable, 30% of Metal3 reserved and no setup paths from ``test_mode`` in the
flow constraints, on lane views written from the r16 lane. After the tree and
repair the top missed setup by 2.55 ns (TNS -605.70 ns, the refit update path
and the AHB words into ``u_refit``) and hold by 1.57 ns (TNS -52.00 ns, capture
paths from ``u_ahb_slave`` into ``u_seam_router`` across the two trees). Global
route still left 168,536 gcells over capacity::

    Metal2     217612   146382   67.27%    1 /  4 /  21470
    Metal3     513752   468408   91.17%   11 /  1 / 113792
    Metal4     518787   162446   31.31%    1 /  9 /  12548
    Metal5     636896   346393   54.39%    8 /  0 /  19746
    TopMetal1   86583     2260    2.61%    1 /  2 /    980

Detailed route then stopped on ten lane pins that the pin placer had put on
Metal4 (``tbl_rdata[59]`` and others), still under the Metal4 obstruction.
Commit c014acc opens the band of every pin layer and stops the top's detailed
route after two rounds. The spine's congestion needs a floorplan change (a
wider spine, or the lane pins gathered where the top's logic for them sits),
which is not made yet.
