Interface of pelmo-rcc
======================

pelmo-rcc compares every pixel that the press prints with its prepress
reference. The reference arrives as CMYK plus one spot ink, is converted
through a device-link table to the camera's RGB, blurred like the camera's
optics and compared with the camera pixel in CIE Lab. The block returns a
defect flag and a colour difference for every pixel and a summary for every
tile. This document gives what is seen at the ports and registers, exactly
enough to verify the block from. Every number here is binding.

The block has three clocks (``clk_pixel`` 100 MHz, ``clk_fabric`` 50 MHz and
``clk_shift`` 50 MHz). All stream ports belong to ``clk_pixel``, the AHB-Lite
port to ``clk_fabric`` and the test ports to ``clk_shift``.
``clk_fabric`` is asynchronous to ``clk_pixel``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_pixel``
     - in
     - 1
     -
     - pixel clock, 10 ns
   * - ``clk_fabric``
     - in
     - 1
     -
     - AHB clock, 20 ns, asynchronous to ``clk_pixel``
   * - ``clk_shift``
     - in
     - 1
     -
     - scan clock, 20 ns, used only while ``test_mode`` is 1
   * - ``rst_pixel_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - AHB-domain reset, active low
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - pixel
     - reference stream handshake
   * - ``ref_data``
     - in
     - 80
     - pixel
     - two reference pixels, each C, M, Y, K and spot (8 bits each)
   * - ``cam_valid``, ``cam_ready``
     - in, out
     - 1, 1
     - pixel
     - camera stream handshake
   * - ``cam_data``
     - in
     - 60
     - pixel
     - two camera pixels, each R, G and B (10 bits each)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - pixel
     - result stream handshake
   * - ``res_data``
     - out
     - 18
     - pixel
     - two results, each a defect flag and an 8-bit Delta-E
   * - ``sum_valid``, ``sum_ready``
     - out, in
     - 1, 1
     - pixel
     - tile summary handshake
   * - ``sum_data``
     - out
     - 32
     - pixel
     - one tile summary
   * - ``ahb_*``
     - 
     - 
     - fabric
     - AHB-Lite slave: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in, ``hrdata[31:0]``, ``hreadyout``,
       ``hresp`` out
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - shift
     - test controls, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - shift
     - scan chains 0 to 9

A stream transfer happens at a rising ``clk_pixel`` edge where valid and
ready are both 1. Once a source raises valid it must hold valid and data
until the transfer. Every valid and ready output of the block comes straight
from a flip-flop, so no ready depends on a valid within the same cycle.

Pixel order
-----------

A camera line has 4,000 pixels (image columns 0 to 3999) in four strips of
1,000. Strip ``s`` covers columns ``1000*s`` to ``1000*s + 999`` and is
processed by lane ``s``. All three streams carry a line as 2,000 beats of two
pixels in the same order. Strips 1 and 3 are carried right to left, as a
mirrored camera tap reads them.

.. list-table::
   :header-rows: 1

   * - beat
     - low half (bits 39:0, 29:0 or 8:0)
     - high half
   * - ``2j`` (j = 0 to 999)
     - strip 0, column ``j``
     - strip 1, column ``1999 - j``
   * - ``2j + 1``
     - strip 2, column ``2000 + j``
     - strip 3, column ``3999 - j``

For example beat 0 carries columns 0 and 1999, beat 1 columns 2000 and 3999
and beat 1999 columns 2999 and 3000. In a lane, local column ``j`` is the
strip's column that arrives in beat pair ``j``.

Field layout of one pixel in each half:

.. list-table::
   :header-rows: 1

   * - stream
     - bits of a 40-, 30- or 9-bit half
   * - reference
     - C 39:32, M 31:24, Y 23:16, K 15:8, spot 7:0
   * - camera
     - R 29:20, G 19:10, B 9:0
   * - results
     - defect flag 8, Delta-E 7:0

A frame has ``FRAME_HEIGHT`` lines (rows 0 to H-1). Frames follow each other
on every stream with no gap in the beat count. The first reference beat
accepted after ``CTRL.RUN`` is set starts frame 0, and every later frame
starts with the beat after the previous frame's last reference beat. A frame
uses, throughout and on every stream, the register values that were in place
when its first reference beat was accepted (``CTRL.REFIT_EN`` and
``REFIT_SHIFT`` excepted, see Refit). A register write answered before that
edge applies to the frame; one answered later applies to a later frame. Here
a write counts as answered at the ``clk_fabric`` edge after which
``ahb_hreadyout`` is high at its end, one edge before the master samples it.

Clearing ``CTRL.RUN`` stops the reference stream at the end of the current
frame (``ref_ready`` stays 0). The camera stream and the outputs go on until
that frame is complete. The next frame starts only if ``RUN`` is 1 when its
first reference beat would be accepted.

Lead and back-pressure
~~~~~~~~~~~~~~~~~~~~~~

The blur needs the row below, so the reference stream leads the camera
stream by one line. The block accepts reference beats while the reference is
less than one line and 32 beats ahead of the camera, and accepts camera
beats only while the camera is at least one line and 2 beats behind the
reference, or once the frame's last reference beat has been accepted. Either
ready can also be 0 because an internal buffer is full, and for at most 4,000
cycles at the end of each frame while the lanes finish its last row. A source
must never wait for ready before raising valid.

With both input streams offered without gaps and both output streams ready,
the block takes two beats of each stream every ``CYCLES_PER_PIXEL`` cycles (2
in this design), so each lane gets one pixel every ``CYCLES_PER_PIXEL``
cycles and the block four pixels, apart from the end of each frame.
``res_ready`` and ``sum_ready`` can be held low for any time. The block then
stops accepting input and loses nothing.

The frame's last row is blurred with the row below replicated, so its
results and its last tile summaries leave without any input from the next
frame.

Results
-------

Each result carries the Delta-E of one pixel in quarter units (``dE4``,
0.25 a step, saturated at 255) and a defect flag, which is 1 when ``dE4`` is
greater than ``THRESHOLD``. Results leave in the pixel order above, one
result beat per camera beat.

Tile summaries
--------------

A tile is ``TILE.WIDTH`` columns by ``TILE.HEIGHT`` rows. Tile column
``floor(x / TILE.WIDTH)`` and tile row ``floor(y / TILE.HEIGHT)`` hold image
pixel ``(x, y)``. ``TILE.WIDTH`` must divide 1,000 and be at least 25, so a
tile never crosses a strip and a strip holds ``T = 1000 / TILE.WIDTH`` tile
columns (at most 40). ``TILE.HEIGHT`` is 3 to 255. The frame's last tile row
is shorter when ``TILE.HEIGHT`` does not divide ``FRAME_HEIGHT``.

.. list-table::
   :header-rows: 1

   * - ``sum_data`` bits
     - field
   * - 31:24
     - tile row, modulo 256
   * - 23:16
     - tile column, 0 to ``4T - 1``
   * - 15:8
     - largest ``dE4`` in the tile
   * - 7:0
     - number of flagged pixels in the tile, saturated at 255

A tile's summary is ready once its last result has been formed. Summaries
leave in groups of four, one for each strip: for each tile row, for
``t = 0`` to ``T - 1``, the tile columns ``t``, ``2T - 1 - t``, ``2T + t``
and ``4T - 1 - t`` in that order.

Processing
----------

Every operation below is exact integer arithmetic. ``>>`` is a shift right
that rounds toward minus infinity, also for negative numbers.

Table lookup
~~~~~~~~~~~~

The table has 7 nodes per ink axis, 2,401 nodes in all. Node
``n = c + 7m + 49y + 343k`` for node coordinates ``c, m, y, k`` (0 to 6)
holds an RGB value, 10 bits a channel.

Each ink value ``v`` (C, M, Y and K) is split into a node coordinate ``i``
and a fraction ``f`` in 1/256 units::

    t = (v * 6168 + 512) >> 10          (0 to 1536)
    i = t >> 8,  f = t & 255
    if i == 6:  i = 5,  f = 256

The four fractions are sorted in decreasing order, ties kept in the order C,
M, Y, K. With the sorted axes ``a0, a1, a2, a3`` and fractions
``f0 >= f1 >= f2 >= f3``, the five vertices of the simplex are
``V0 = (i_c, i_m, i_y, i_k)`` and ``V(j+1) = Vj + unit step along aj``, and
their weights are::

    w0 = 256 - f0,  w1 = f0 - f1,  w2 = f1 - f2,  w3 = f2 - f3,  w4 = f3

The weights add up to 256. Each output channel is::

    out = (w0*N0 + w1*N1 + w2*N2 + w3*N3 + w4*N4 + 128) >> 8

where ``Nj`` is that channel of node ``Vj``.

Spot ink
~~~~~~~~

The spot ink is a piecewise-linear transmittance for each channel, with
points ``P0 = 256`` and ``P1`` to ``P4`` from the ``SPOT_*`` registers (9
bits each, 256 meaning 1.0). For spot value ``s``::

    seg = s >> 6,  frac = s & 63
    T = (P[seg] * (64 - frac) + P[seg + 1] * frac) >> 6
    out = min(1023, (in * T + 128) >> 8)

The result is the converted reference pixel ``C(x, y)``.

Blur
~~~~

The blurred reference is a symmetric 3x3 kernel over converted pixels, for
each channel::

    B = min(1023, (wc*C(x,y)
                   + we*(C(x-1,y) + C(x+1,y) + C(x,y-1) + C(x,y+1))
                   + wk*(C(x-1,y-1) + C(x+1,y-1) + C(x-1,y+1) + C(x+1,y+1))
                   + 128) >> 8)

with ``wc``, ``we`` and ``wk`` from ``BLUR``. The kernel runs across the
strip seams exactly as over any other column. Only the image's outer edges
replicate their pixel: column -1 reads column 0, column 4000 reads column
3999, row -1 reads row 0 and row H reads row H-1.

Lab conversion
~~~~~~~~~~~~~~

The blurred reference and the camera pixel go through the same conversion.
First to XYZ relative to white::

    X = (1777*R + 1541*G + 778*B + 2048) >> 12
    Y = (871*R + 2929*G + 296*B + 2048) >> 12
    Z = (73*R + 448*G + 3575*B + 2048) >> 12

Each of X, Y and Z (0 to 1023) then goes through the Lab function ``F``, a
table of 65 points with linear interpolation::

    F(u) = TBL[u >> 4] + (((TBL[(u >> 4) + 1] - TBL[u >> 4]) * (u & 15)) >> 4)

The table holds ``round(4096 * f(16k / 1023))`` for ``k = 0`` to 64, where
``f`` is the CIE function (cube root above (6/29)^3, linear below):

.. code-block:: text

   k  0..12 :  565 1024 1291 1477 1626 1752 1861 1959 2049 2131 2207 2278 2345
   k 13..25 : 2409 2469 2526 2581 2634 2685 2733 2780 2826 2870 2913 2955 2995
   k 26..38 : 3035 3073 3110 3147 3183 3218 3252 3286 3318 3351 3382 3413 3444
   k 39..51 : 3474 3503 3532 3561 3589 3616 3643 3670 3697 3723 3748 3774 3799
   k 52..64 : 3823 3848 3872 3895 3919 3942 3965 3988 4010 4032 4054 4076 4097

L, a and b are then formed in quarter units::

    L4 = (464 * F(Y) - 262144) >> 12
    a4 = (2000 * (F(X) - F(Y))) >> 12
    b4 = (800 * (F(Y) - F(Z))) >> 12

Delta-E and the flag
~~~~~~~~~~~~~~~~~~~~

With ``dL``, ``da`` and ``db`` the differences between the blurred
reference's and the camera pixel's ``L4``, ``a4`` and ``b4``::

    S = dL*dL + da*da + db*db
    dE4 = min(255, floor(sqrt(S)))
    flag = dE4 > THRESHOLD

Refit
-----

The block keeps its table in line with the press by a least-mean-squares
refit from tiles that should be easy to predict. A tile gives a candidate
when it is a full tile (``TILE.HEIGHT`` rows), every one of its reference
pixels has the same C, M, Y and K as its first pixel, and every one has spot
0. Each lane holds at most two candidates. A candidate is taken when the
reference passes the tile's last pixel, if a holding place is free, and is
otherwise dropped. The place is freed when the camera passes the same tile's
last pixel. The candidate then gives a sample if none of the tile's pixels
was flagged. Note that with this rule each lane gives at most two samples
per tile row, from the first two candidate tiles in its own column order.

A sample holds the tile's five vertices and weights, found from its CMYK as
above, and the mean camera colour of 16 pixels inside the tile: the pixels of
the tile's row ``TILE.HEIGHT - 2`` at positions 1 to 16 in stream order, that
is after the tile's first pixel of that row. The mean of each channel is
``(sum + 8) >> 4``. The tile's outer ring of pixels is never used, because
the optics mix the neighbouring tiles into it.

While ``CTRL.REFIT_EN`` is 1 the block takes samples from the four lanes in
turn, at most one every ``2 * CYCLES_PER_PIXEL`` cycles (four in this
design). ``CTRL.REFIT_EN`` and ``REFIT_SHIFT`` are not held per frame. A
sample that has not entered the write path while ``REFIT_EN`` is 0 is
dropped, and a sample in the write path when ``REFIT_SHIFT`` changes may use
either value. For a
sample with vertices ``V0`` to ``V4``, weights ``w0`` to ``w4`` and mean
``m``, the current nodes ``N`` are read, and for each channel::

    P = (w0*N0 + w1*N1 + w2*N2 + w3*N3 + w4*N4 + 128) >> 8
    e = m - P
    Nj' = clamp(0, 1023, Nj + ((e * wj + 2^(7 + s)) >> (8 + s)))

where ``s`` is ``CTRL.REFIT_SHIFT``. The five new nodes are written to all
four tables 8 ``clk_pixel`` cycles after the sample enters the write path
(9 at a ``CYCLES_PER_PIXEL`` of 3), in the same cycle in every table. A lone
sample enters the write path 2 to 5 cycles after the top takes it from its
lane (2 to 7 at 3), so its nodes land 10 to 13 cycles after it reaches the
top (11 to 16 at 3). This misses the 10 cycles of the statement of work. A
sample always reads the newest value of each node, including values from earlier
samples and table writes that have not been written to the tables yet.
``SAMPLE_COUNT`` counts the samples whose nodes have been written.

Registers
---------

The registers are reached over AHB-Lite. Only word accesses (``hsize`` 2) at
word-aligned addresses are served. ``htrans`` IDLE and BUSY get a zero-wait
OKAY. ``hburst`` and ``hprot`` are ignored, so a burst is served as single
accesses. Every served access inserts wait states while the pixel domain
answers it. An ERROR response (two cycles) is given to any other size, an
unaligned or unmapped address, a write to a read-only register, and any
access while the pixel domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52434301
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000020
     - ``RUN`` (0), ``REFIT_EN`` (1), ``REFIT_SHIFT`` (6:4)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``REF_BUSY`` (0) 1 from the edge that accepts a frame's first
       reference beat to the edge that accepts its last, ``CAM_BUSY`` (1)
       the same for the frame's camera beats, ``FRAME_COUNT`` (31:16)
       frames whose last camera beat has been accepted, modulo 65,536
   * - 0x00C
     - ``FRAME_HEIGHT``
     - RW
     - 8
     - rows per frame (11:0), 2 to 4,095
   * - 0x010
     - ``TILE``
     - RW
     - 0x00280028
     - ``WIDTH`` (9:0), ``HEIGHT`` (23:16)
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 16
     - defect threshold in ``dE4`` units (7:0)
   * - 0x018
     - ``BLUR``
     - RW
     - 0x00000100
     - centre weight ``wc`` (8:0), edge weight ``we`` (23:16), corner
       weight ``wk`` (31:24)
   * - 0x020
     - ``SPOT_R_LO``
     - RW
     - 0x01000100
     - red ``P1`` (8:0) and ``P2`` (24:16)
   * - 0x024
     - ``SPOT_R_HI``
     - RW
     - 0x01000100
     - red ``P3`` (8:0) and ``P4`` (24:16)
   * - 0x028, 0x02C
     - ``SPOT_G_LO``, ``SPOT_G_HI``
     - RW
     - 0x01000100
     - green points, as for red
   * - 0x030, 0x034
     - ``SPOT_B_LO``, ``SPOT_B_HI``
     - RW
     - 0x01000100
     - blue points, as for red
   * - 0x040
     - ``TABLE_LANE``
     - RW
     - 0
     - lane whose table copy a table read returns (1:0)
   * - 0x044
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - refit samples written, modulo 2^32
   * - 0x8000 + 4n
     - ``TABLE[n]``
     - RW
     - none
     - table node ``n`` (0 to 2,400): R (29:20), G (19:10), B (9:0)

Unused bits read as 0 and are ignored on writes. The table's contents survive
every reset and are undefined at power-up, so software loads the whole table
before the first frame.

Table access
~~~~~~~~~~~~

A write of ``TABLE[n]`` goes through the same ordered write path as the
refit and is answered OKAY only once the node has been written to all four
tables. A read of ``TABLE[n]`` returns the node from the copy in lane
``TABLE_LANE``, with any newer value still on its way to the tables taken
instead, so a read always returns the last value written before it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - table write and refit sample on the same node
     - applied in the order in which they enter the write path. Table writes
       take precedence over samples waiting at the same time. A sample
       entering after the write reads the written value. A sample entering
       before it is overwritten by the table write.
   * - table write and pixels being converted
     - free: a pixel whose table read comes before the write lands uses the
       old value, later pixels the new one. A pixel never sees a mixture of
       old and new nodes of one write.
   * - two samples on shared nodes
     - the later sample reads the nodes written by the earlier one. The order
       in which samples of different lanes enter the write path is free.
   * - refit sample and pixels being converted
     - free, as for a table write. A pixel never sees a mixture of old and
       new nodes of one sample.
   * - register write and a frame start
     - decided by the edge at which the frame's first reference beat is
       accepted (see Pixel order)
   * - two AHB accesses
     - served one at a time in bus order

Resets
------

Each reset acts on its own domain only. Both are asynchronous inputs.
``rst_pixel_n`` is synchronized inside the block for its assertion and its
release. ``rst_fabric_n`` acts at once and is synchronized for its release
only.

``rst_pixel_n`` must be held low for at least 16 ``clk_pixel`` cycles, with
``clk_pixel`` running. It clears the whole pixel domain in one cycle: the
streams, the frames in progress, the refit and every register of the
register map, which return to their reset values. Because the fall passes
three synchronizer flops and a register stage, that cycle ends at the fourth
to sixth ``clk_pixel`` edge after the fall, counting an edge at the same
instant as the fall as 0. The release is delayed in the same way. From the
clearing edge on, ``ref_ready``, ``cam_ready``, ``res_valid`` and
``sum_valid`` are 0, and none of them rises after the release before
``CTRL.RUN`` has been set again. Table contents survive. A table write or a
refit sample on its way to the tables either lands in all four tables or in
none.

The AHB slave sees the fall of ``rst_pixel_n`` through a synchronizer, so an
access that is nearly done can still end normally. Count the ``clk_fabric``
edges after the fall, an edge at the same instant as the fall counting as 0,
and take as an access's answer the edge at which the master samples
``ahb_hreadyout`` high at its end. An access answered at edge 1 or 2 gets the
answer that it would have had without the reset. One answered at edge 3 or 4
ends with OKAY or ERROR. Every access that started before the release and is
answered after edge 4 ends with ERROR, and its table write may be lost. A
table write that ends with OKAY is in all four tables. For example, a table
write answered at edge 3 is either answered OKAY with the node written, or
answered ERROR with the node old or new. AHB accesses that start later than
16 ``clk_fabric`` cycles after the release are served normally.

``rst_fabric_n`` must be held low for at least 8 ``clk_fabric`` cycles, with
``clk_fabric`` running. It returns the AHB slave to idle. An access in
progress is abandoned, and its operation in the pixel domain is done in full
or not at all. Processing in the pixel domain goes on undisturbed. After the
release the first access may be held in wait states until the abandoned
operation has finished.

With both resets asserted together the block starts as after power-up,
apart from the table contents.

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` are 0. With
``test_mode`` at 1 every clock of the block is taken from ``clk_shift``, the
reset synchronizers are bypassed so that the reset pins act directly, and
every SRAM enable is held off. ``scan_en`` at 1 selects shift. Shift is
staggered over five groups (the top, then lanes 0 to 3) that launch about
4 ns apart at the slow corner, so ``scan_en`` and ``test_mode`` may change
only after ``clk_shift`` has been low for a full period, and ``test_mode``
only while ``clk_pixel`` and ``clk_fabric`` are low. Chains ``2k`` and
``2k + 1`` run through lane ``k`` and chains 8 and 9 through the top. Both
reset pins must be high during shift.

While ``test_mode`` is 0, every bit of ``scan_out`` is 0, whatever
``scan_en``, ``scan_in`` and the state of the block. In the RTL the ten
outputs are tied to 0 (the top ties chains 8 and 9, each lane its own two).
Scan insertion stitches each chain inside the level that holds it and drives
the port through an AND of the chain's last flop and ``test_mode``
(``scan_out_gate_<chain>``), so the netlist gives the same 0. With
``test_mode`` at 1, ``scan_out[i]`` of the netlist shows the last flop of
chain ``i``, while the RTL stays at 0, since the chains exist only in the
netlist. The testbench checks that ``scan_out`` is 0 in functional operation.

In test mode the ports of each chain are timed against its own group's clock
edge, which comes one stagger step after the group before. A tester drives
``scan_in`` and strobes ``scan_out`` of each group at times of its own in
every period, as :doc:`stagger` (Tester) gives.

With ``test_mode`` at 1 and ``scan_en`` at 0 the block runs on ``clk_shift``
alone, which then serves as pixel and AHB clock. The AHB slave answers as in
functional operation, but the tables are neither read nor written: a table
write is answered OKAY and lost, a table read returns an undefined value, and
the pixel path reads undefined nodes. During shift the AHB port gives no
answer, since the slave's flops shift with the rest.

``SAMPLE_COUNT`` in test mode counts every sample whose write slot passes,
although the write itself is lost, so after a refit frame in test mode it
reads the number of samples taken there. A shift loads its 32 flops from
chain 8 or 9 like any other register. After test mode, ``SAMPLE_COUNT`` and
every other register hold whatever the last shift or capture left until
``rst_pixel_n`` is asserted, after which ``SAMPLE_COUNT`` reads 0. The test
session in :doc:`integration` therefore leaves test mode through both resets,
and software then finds every register at its reset value and the table as
it was before test mode. The testbench runs a refit frame in test mode and
reads ``SAMPLE_COUNT`` there without checking the value, and it checks the
registers and the table after leaving.
