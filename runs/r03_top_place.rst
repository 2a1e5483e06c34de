r03: top placement
==================

The first placement of ``pelmo_rcc`` (r03a) used the lane views of r01 and the
top RTL of commit ff3bff3, whose refit engine keeps one grid entry in its
in-flight store and shares its multipliers (34,699 logic cells in the flow's
synthesis, against 48,076 before). The lanes stand in R0, MY, MX and R180
around a 143.64 um spine in a 6,984.48 x 1,746.36 um die.

Global placement passed its checks at 74.5% utilization of the spine, and
repair inserted 11,294 buffers. Detailed placement then failed::

    [INFO DPL-0034] Detailed placement failed on the following 1413 instances:
    [INFO DPL-0035]  input4092
    [ERROR DPL-0036] Detailed placement failed.

The stream pins stand on the north and south edges over the lanes, so the
port buffers and the repair buffers on those nets were placed over the lane
macros, with no row within the legalizer's default reach of 100 rows. Three
changes followed: the top places no port buffers (the first flop in the spine
takes each pin), its legalizer may move a cell a lane's height, and the lane
floorplan leaves a 230 um spine so that the top's cells come near 50%
before repair.

The rerun (r03b, lane views of the pre-pipelining RTL with the new spine) made
a 7,188.96 x 1,799.28 um die (ratio 3.995) with a 226.80 um spine and a
39.84 um channel, and stopped at the flow's grid check::

    [WARNING PSM-0039] Unconnected instance u_lane3/VSS at location (5430.160um, 393.285um).
    [WARNING PSM-0039] Unconnected instance u_lane2/VSS at location (5430.160um, 1405.994um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The TopMetal2 VSS straps over the east half no longer meet the mirrored
lanes' TopMetal1 VSS pins at the new lane length. The top has therefore not
been placed yet. The strap offsets of the top grid must be derived from the
lane's pin positions after mirroring, not from fixed numbers.

A third run (r03c, same RTL and lane views as r03b, flow of commit 903b84e
for the grid) dropped the die's own TopMetal2 straps onto the lanes' pins
through a macro grid with only the TopMetal1 to TopMetal2 connection. The grid
check passed, the chains were stitched (two of 2,011 flops) and global
placement reached 49.1% of the spine::

    [INFO GPL-0019] Utilization:                    49.057 %
    check: every supply pin is connected and every supply net passes the grid check

``repair_design`` inserted 9,739 buffers. ``repair_timing`` then started from
-18.83 ns, worst at the sample register of the refit engine
(``u_refit.s_location[0][1]``, behind the round-robin pick of four 135-bit
samples from the lanes and the node-to-bank division), and stopped::

    [ERROR ODB-0372] Attempt to disconnect iterm _39642_/B of dont_touch net test_mode

The test nets were held dont_touch for ``repair_design`` only, so the flow now
frees them again before ``repair_timing``; that change has not been run yet.
The sample path needs a register between the lanes' sample ports and the
arbiter (the lanes sit up to 3.6 mm away) before the top can close.
