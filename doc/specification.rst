Design of pelmo-rcc
===================

pelmo-rcc checks every pixel that the packaging press prints against its
prepress reference. It is built on IHP SG13G2 with a 100 MHz pixel clock as
two levels: four identical lane partitions (``rcc_lane``, instances
``u_lane0`` to ``u_lane3``) and the top (``pelmo_rcc``). A lane converts,
blurs and compares one 1,000-pixel strip of the 4,000-pixel camera line. The
top distributes the two input streams, merges the results, holds the
AHB-Lite slave and runs the refit that keeps the device-link table in line
with the press.

The ports, registers and arithmetic are given in :doc:`interface`, and the
contract between a lane and the top in :doc:`lane`. Where this page and those
two differ, they take precedence. The requirements are those of the statement
of work. Sizes read from kit files are exact. Every other figure that is not
a requirement is marked as an estimate until a run measures it.

Data flow
---------

Strips and beat order
~~~~~~~~~~~~~~~~~~~~~

A camera line is cut into four strips of 1,000 columns, and strip ``s``
goes to lane ``s``. All three streams carry a line as 2,000 beats of two
pixels. Strips 1 and 3 travel right to left, as a mirrored camera tap reads
them, so beat ``2j`` carries columns ``j`` and ``1999 - j`` and beat
``2j + 1`` carries columns ``2000 + j`` and ``3999 - j``.

The top pairs beats ``2j`` and ``2j + 1`` and hands local column ``j`` to all
four lanes in the same cycle. The lanes therefore run in lockstep, one column
every ``CYCLES_PER_PIXEL`` cycles (2 in this design), and differ only in their
data. The top needs no line storage, only a register for the even beat and a
skid buffer per lane. The whole block takes one beat a cycle, which is four
pixels per two cycles.

Seams
~~~~~

With this order the two columns on either side of a strip seam have the same
local index and reach their lanes in the same cycle. For example, image
columns 1999 and 2000 are local column 0 of lanes 1 and 2. Each lane sends
its converted local columns 0 and 999 (the current row and the two rows from
its line buffer, 90 bits) to the top while it blurs a row, and the top returns
each one to the neighbour two cycles later. The blur thus runs across the
seams exactly as the camera optics do. Local column 0 of lanes 0 and 3 is an
outer edge of the image, and the top loops it back to the same lane, which
then replicates the edge column. Because the kernel is symmetric, the lanes
need no knowledge of their strip.

Lead and closing pass
~~~~~~~~~~~~~~~~~~~~~

Blurring row ``r`` needs row ``r + 1``, so the reference stream leads the
camera stream by one line. The top accepts reference beats while the
reference is less than a line and 32 beats ahead, and camera beats while the
camera is at least a line and 2 beats behind, or once the frame's last
reference beat is in. Neither ready depends on a valid, to avoid a deadlock
between two upstream sources that each wait for the other.

At the frame's last row the lanes run a closing pass over their 1,000 columns
with the row below replicated. The last camera row, its results and the last
tile summaries then leave without any input from the next frame. A lane takes
no reference column during the pass.

Frames and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

A frame uses the register values in place when its first reference beat was
accepted. The top forwards register writes to the lanes over a narrow
configuration bus, and holds a write back while a frame's first column is on
its way into the lanes. Each lane keeps three copies of its settings:

* pending, written by the configuration bus,
* reference side, taken when the column marked ``ref_sof`` enters,
* compare side, taken when the frame's first blurred pixel meets its camera
  pixel.

The frame marks travel with the data, so the next frame can already be
converted while the last row of the previous one is still being compared.

Refit
~~~~~

A tile gives a refit candidate when it is a full tile, every reference pixel
has the CMYK of its first pixel and the spot is 0 throughout. Because the
reference runs a line ahead, the per-tile-column flatness state of the next
tile row overwrites the current one before the camera has finished the tile.
The lane therefore copies the tile's CMYK and flat flag into one of two
candidate entries when the reference passes the tile's last pixel, or drops
the candidate if both entries are busy. When the camera passes the same
pixel, the entry becomes a sample if no pixel of the tile was flagged, and
the entry is freed. The sample carries the tile's five
vertices and weights and the mean camera colour of 16 pixels in the tile's
row ``TILE.HEIGHT - 2``. That row keeps clear of the ring that the optics mix
with the neighbouring tiles, and 16 pixels make the mean a shift.

The top takes samples round robin over the lanes, at most one every four
cycles, on a fixed grid tied to the slot counters. It reads the five current
nodes from ``u_lane1``, replaces any that are still in flight with their
newest value, forms the least-mean-squares update in two register stages and
writes the five new nodes to all four lanes in the same cycle. AHB table
writes enter the same grid as forced-value entries, so the tables have one
ordered write path. The cycle-by-cycle timing is in :doc:`lane` (Table port),
and the checked ordering rules are in :doc:`refit_model`.

Refit arithmetic
~~~~~~~~~~~~~~~~

The update uses 15 multipliers (``rcc_refit_multiplier``), one for each
vertex and channel, over two cycles. In the prediction cycle they form
``w_k * N_k`` and the engine loads the error ``e = m - P`` of each channel
into their factor registers, where ``P`` is bits 8 to 17 of
``128 + w_0 * N_0 + ... + w_4 * N_4``. In the update cycle they form
``w_k * e`` and the new nodes. Both cycles must fit one clock period, because
a register in the loop would move the table write to the next write slot
(see Refit latency).

A multiplier makes nine partial-product rows, one per weight bit, and takes
them to two rows in four levels of carry-save adders. The factor's sign bit
enters every row inverted (Baugh-Wooley), and the constant that corrects it
sits in free columns of row 0, so no row is added. One Kogge-Stone adder
then gives the product.

The error needs no subtractor after the sum. ``m * 256 + 255`` minus the sum
holds the error in bits 8 to 18, and with each ``-P_k`` written as
``~P_k + 1`` this is ``m * 256 + 132`` plus the five inverted products: six
rows, three levels of carry-save adders and one adder. The prediction keeps
only bits 8 to 17 of the sum, so whatever the sum holds from bit 18 up must
not reach the error. A second tree of the rows ``128`` and ``P_0`` to
``P_4`` gives bit 18 of the sum, which is taken out of bit 18 of the result
by an exclusive or. For example, with every weight at 511 and every node at
1,023, the sum is 2,613,893 and ``P`` is 994, although the sum divided by
256 is 10,210. Samples have weights that add up to 256, so their sum stays
below 2^18, but the engine keeps the previous engine's result for every
input.

The node update is the previous engine's, ``(2 * N + (w * e >>> (7+s)) + 1)
>>> 1``, with the two addends in one Kogge-Stone adder.

Each product is resolved to binary before the sum, although carrying every
channel in carry-save form from the partial products to a single adder would
save an adder. The reason is the equivalence proof. ``make refit-equiv``
proves the engine equal to the engine of commit 1d499aa, kept as a frozen
reference, in two stages. First it proves the multiplier equal to
``weight * factor`` once for each of the 512 weights, because SAT decides no
9 x 11 bit multiplier against one of another structure in useful time.
Then it stands that specification in for the multiplier and proves every
next-state function of the engine with ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` (3,473 equivalences, about 4 minutes for both stages). With
binary products at the boundary that second step is a sum of five numbers,
which SAT decides in seconds. With carry-save rows at the boundary it is a
sum of ten, which neither Yosys's SAT nor ABC decided in 10 minutes.

``make refit-timing`` synthesizes the engine alone with the flow's synthesis
settings and times it in OpenSTA at the slow corner (10 ns, 0.3 ns setup
uncertainty, 5% derate). It reports the netlist as synthesis leaves it, with
no wire load and with 5 fF on every net, and the same netlist after the
flow's own treatment: ABC's buffers removed as at the floorplan, then
``repair_design`` and ``repair_timing`` as at placement, asked for 1.5 ns of
margin, with 5 fF on every net and no placement. These are synthesis-level
estimates. The raw figures follow ABC's buffering more than the logic: two
versions with the same prediction logic differed by 1 ns there. We read the
repaired figure.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - setup slack, synthesis-level estimate
     - before (commit 1d499aa)
     - after
   * - prediction (``a_weight`` to ``factor``), repaired, 5 fF a net
     - -0.31 ns
     - +0.63 ns
   * - update (into the store, ``tbl_wdata``), repaired, 5 fF a net
     - -0.29 ns
     - +0.28 ns
   * - prediction, raw netlist, no wire load
     - +1.14 ns
     - +1.29 ns
   * - prediction, raw netlist, 5 fF a net
     - -1.50 ns
     - -1.43 ns
   * - update, raw netlist, no wire load
     - +0.49 ns
     - +1.02 ns
   * - update, raw netlist, 5 fF a net
     - -2.53 ns
     - -1.80 ns
   * - engine logic cells, buffers and ties aside
     - 25,863
     - 25,912

The engine keeps to its cells because the top's synthesis is close to its
bar of 39,000 logic cells (1.5 times the 26,000 planned). Commit a738007 also
added the node, shifted by ``7 + s``, to the product as a third row inside
each multiplier, ahead of a second adder. That reached +1.20 ns (prediction)
and +1.39 ns (update) in the repaired estimate, but cost 3,900 logic cells
and took the top to 41,560, over the bar, so it was taken out again.

Note that the repaired estimate sees no wire. r33's routed top missed by
2.63 ns on this path, where the same estimate of the previous engine gives
-0.31 ns, so about 2.3 ns went to wires and placement there. If that holds,
the top still misses by about 1.7 ns. The change has not yet been through
placement and route.

Lane units
----------

The lane runs on one clock with a slot counter of ``CYCLES_PER_PIXEL``
phases. Slot 0 is the pixel's table read and the line-buffer read. Slot 1 is
the refit slot of the table port and the line-buffer write.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - job
   * - input skid buffers
     - one reference column and one camera pixel per pixel period
   * - configuration
     - pending, reference-side and compare-side copies of the settings
   * - simplex locator
     - splits each ink into node coordinate and fraction, sorts the
       fractions and gives five vertex indices and weights (3 cycles)
   * - table banks
     - ``u_bank0`` to ``u_bank2``, node ``n`` in bank ``n mod 3`` at address
       ``n div 3``, so the five vertices of a simplex (consecutive coordinate
       sums) use every port at most once and are read in one cycle
   * - table port
     - command register for refit reads and writes, and the six capture
       registers at the SRAM outputs
   * - interpolator
     - weighted sum of five RGB nodes
   * - spot transmittance
     - piecewise-linear curve of the spot value, multiplied into each channel
   * - line buffer
     - ``u_line_buffer``, rows ``r - 1`` and ``r - 2`` of every column
   * - blur
     - 3x3 window with seam columns from the neighbours and the closing pass
   * - Lab converter
     - one converter, used in turn by the blurred reference and the camera
       pixel
   * - Delta-E
     - CIE76 distance, saturation and the defect flag
   * - tile statistics
     - per-tile-column maximum and flagged count, and the summaries
   * - refit sampler
     - flatness state per tile column, two candidate entries, the 16-pixel
       camera sums and the sample output

Every SRAM output is captured by a flop at the macro's pin edge with no logic
in between, because the read leaves little of the period (see Budgets).
Every other lane port is registered inside the lane.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - job
   * - stream distributor
     - input registers in the spine, lead control, beat pairing, per-lane skid
       buffers and the two-cycle seam exchange
   * - result merger
     - takes each lane's results and summaries into registers in the spine,
       puts the results back into beat order and adds the tile position to
       the summaries
   * - AHB-Lite slave
     - register map, table load and read-back, on ``clk_fabric``
   * - clock-domain crossing
     - request and acknowledge handshake with held address, data and command,
       behind ``rcc_sync`` synchronizers
   * - configuration
     - pixel-domain registers and the configuration bus to the lanes
   * - refit engine
     - input register per lane, arbiter, pending register, grid counter,
       sample register, in-flight store of the last three entries (15
       nodes), LMS update, broadcast to the four table ports
   * - reset control
     - reset synchronizers and the register stage that feeds every lane
   * - test control
     - clock muxes to ``clk_shift``, the shift stagger ``u_stagger`` and the
       test-mode reset bypass

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - size (µm)
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 12
     - table banks, three per lane, 801 of 1,024 words and 30 of 32 bits
       used
     - 685.49 x 385.37
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 4
     - line buffer, one per lane, 1,000 words of 60 bits used
     - 784.48 x 336.46

The sizes are read from the kit LEF files of the two macros. Both macros have
every signal pin on one long edge, block Metal1 to Metal4 and bring their
supply pins out on Metal4. Each sits behind a wrapper (``rcc_sram_2p`` and
``rcc_sram_1p``) that ties ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs to 0
and the bit masks to all ones, and holds every enable off while
``test_mode`` is 1. The table contents survive every reset and are undefined
at power-up.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk_pixel``
     - 10 ns
     - the lanes and the top's pixel logic
   * - ``clk_fabric``
     - 20 ns
     - the AHB slave and the fabric side of the crossing, asynchronous to
       ``clk_pixel``
   * - ``clk_shift``
     - 20 ns
     - every flop while ``test_mode`` is 1

Each lane has one clock port ``clk`` and one reset port ``rst_n``.
``rst_pixel_n`` is synchronized into ``clk_pixel`` for both assertion and
release by plain flops, and one register stage then drives ``rst_n`` of all
four lanes and the top's pixel logic. Every pixel-domain flop resets
synchronously. All four lanes therefore stop and start on the same edge, and a
reset can never catch a table write in some lanes and not in others.
``rst_fabric_n`` asserts asynchronously and is released through a
synchronizer. The minimum reset lengths and the outcome of each one-sided
reset are in :doc:`interface` (Resets).

The crossing is built so that neither reset can corrupt a transfer. The held
address, data and command registers have no reset and load only when a new
request starts. After either reset no request starts until the previous
handshake has cleared on both sides. The pixel side takes a request that is
already high when its reset releases as already seen, so that it is never
performed twice. An access that needs the pixel domain while that domain is
in reset ends with ERROR.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - functional clocks
   * - ``shift``
     - 1
     - 1
     - ``clk_shift`` everywhere, staggered by group
   * - ``capture``
     - 1
     - 0
     - one ``clk_shift`` pulse, no stagger

In test mode the clock muxes in the top switch every clock root to
``clk_shift``, the reset synchronizers are bypassed so that the reset pins act
directly, and every SRAM enable is held off. Clock gates sit behind the
``rcc_clock_gate`` wrapper and are held open in shift.

Shift is staggered over five groups so that the tester sees five smaller
current peaks instead of one.

.. list-table::
   :header-rows: 1

   * - group
     - contents
     - delay while ``scan_en`` is 1
     - chains
   * - 0
     - top
     - none
     - 8, 9
   * - 1
     - ``u_lane0``
     - 1 step
     - 0, 1
   * - 2
     - ``u_lane1``
     - 2 steps
     - 2, 3
   * - 3
     - ``u_lane2``
     - 3 steps
     - 4, 5
   * - 4
     - ``u_lane3``
     - 4 steps
     - 6, 7

The delay line ``u_stagger`` (``rcc_shift_stagger``, dont_touch) is placed by
script at the clock root in the top. The step is derived under Budgets. The
stagger select is fixed by case analysis in each mode. A delayed group clock
can still be high after the next undelayed edge, so ``scan_en`` and
``test_mode`` may change only after ``clk_shift`` has been low for a full
period.

There are ten chains of at most 3,000 flops. Chains ``2k`` and ``2k + 1`` run
through lane ``k`` and chains 8 and 9 through the top, and no chain crosses a
group. The kit's scan flop has no scan-enable condition on its D checks, so in
shift the functional paths between groups would show the whole stagger as
hold misses. Those paths and the clock-gate enables are unused in shift. We
remove them from shift timing either structurally (a separate scan mux cell,
so that case analysis removes the arc) or by an exception with its written
reason, decided at the first shift-mode timing. Every path that remains
between groups, and each scan port against its own group's clock, is timed
for hold in shift at both corners.

Floorplan
---------

The outline is 4:1, with the render engine to the north and the defect
classifier to the south. Lanes 0 and 2 lie along the north edge and lanes 1
and 3 along the south edge, west lanes on the west. The top's spine runs the
full width between the two rows and holds all of the top's cells, with the
refit engine and the stream distributor at its middle and the AHB slave and
test control at its west end. The west and east lanes are separated by a
plain channel of 40 µm.

.. code-block:: text

                  ref_*, cam_*, clk_pixel (north, near the centre)
   +---------------------------------+--+---------------------------------+
   | lane 0  R0    [LB][B2][B1][B0]  |  |  [B0][B1][B2][LB]    lane 2  MY |
   |               logic      ports >|  |< ports      logic               |
   +---------------------------------+--+---------------------------------+
   | spine: AHB, test ............. distributor, refit engine ........... |
   +---------------------------------+--+---------------------------------+
   |               logic      ports >|  |< ports      logic               |
   | lane 1  MX    [LB][B2][B1][B0]  |  |  [B0][B1][B2][LB]   lane 3 R180 |
   +---------------------------------+--+---------------------------------+
   west: ahb_*, clk_fabric, clk_shift,         south: res_*, sum_*
         rst_*, test_mode, scan_*                     (near the centre)

   B0..B2 table banks, LB line buffer, channel of 40 µm between west and east

A lane is drawn in R0 with its SRAM row along the north (outer) edge, pins
facing the logic strip below. The table banks stand nearest the root end (the
east end in R0) and the line buffer at the far end. The lane's ports sit on
the south (inner) edge near the root end. The four copies are mirrored so that
every root end faces the die centre.

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - orientation
   * - ``u_lane0``
     - north-west
     - R0
   * - ``u_lane1``
     - south-west
     - MX
   * - ``u_lane2``
     - north-east
     - MY
   * - ``u_lane3``
     - south-east
     - R180

With every port near the centre, the refit broadcast and the seam exchange
run from the middle of the spine to four nearby port groups, not to the ends
of a 5.9 mm die.

The stream pins are spread along the north edge over lanes 0 and 2 near the
centre and reach the spine on TopMetal1 between the lanes' straps. The result
and summary pins sit on the south edge in the same way. The camera input
register is therefore in the spine, one lane height from its pin. The west
edge takes the AHB port, ``clk_fabric``, ``clk_shift``, both resets and the
test ports. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power
   * - lane
     - Metal1 to Metal5
     - grid on Metal5 (horizontal, across the SRAM Metal4 supply pins) and
       TopMetal1 (vertical, the lane's supply pins, with gaps for the top's
       signals)
   * - top
     - Metal1 to TopMetal1, in the spine, the channel and over the lanes
     - TopMetal2 only, horizontal straps over the whole die joined to the
       lanes' TopMetal1 pins

Each rail is fed by six TopMetal2 taps, three on the north edge and three on
the south edge, at about a sixth, a half and five sixths of the width.

Budgets
-------

Lane length
~~~~~~~~~~~

The four SRAMs stand in one row along the lane, and the row sets its length.
The flow keeps a 10 µm halo at both ends of every macro for the SRAM pin
channels and the strap ends.

.. code-block:: text

   SRAM row      3 x 685.49 + 784.48           = 2,840.95 µm
   halos         4 macros x 2 x 10             =    80.00 µm
   lane length   2,920.95, up to the 0.48 µm site  = 2,921.28 µm

Lane height and cell area
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's utilization is its final standard-cell area (after scan, clock
tree, hold and repair, without fill) over its core area less the SRAM
footprints, planned at 52%. We choose the height as a whole number of row
pairs (7.56 µm) and read off the cell area that it allows.

.. code-block:: text

   SRAM footprints   3 x 685.49 x 385.37 + 784.48 x 336.46  = 1,056,448 µm²
   height            87 row pairs x 7.56                      =   657.72 µm
   core              2,921.28 x 657.72                        = 1,921,384 µm²
   cell area         (1,921,384 - 1,056,448) x 0.52           =   449,767 µm²

We plan about 450,000 µm² of final cell area per lane, and this estimate
is tight. With 5,600 flops as the kit's scan flop ``sg13g2_sdfrbpq_1``
(63.5 µm²), the flops alone take 356,000 µm², which leaves about 94,000 µm²
for some 12,400 other cells, the clock tree and the hold cells, or about
7.6 µm² a cell. The first synthesis settles it. If a lane needs more, it grows
in height and the die grows at 4:1, so that utilization holds and the spine
keeps its room.

Die and spine
~~~~~~~~~~~~~

.. code-block:: text

   width    2 x 2,921.28 + 40 (channel)   = 5,882.56 µm
   height   5,882.56 / 4                  = 1,470.64 µm
   spine    1,470.64 - 2 x 657.72         =   155.20 µm

The spine has 5,882.56 x 155.20 = 913,000 µm². At the lane's average of
25 µm² a cell (450,000 / 18,000), the top's 13,000 cells take about
325,000 µm², or 36% of the spine (estimate).

The first synthesis came out larger than these estimates (a lane of 695,000 µm²
of cells, about 1.5 times the plan, and 482,000 µm² in the top), so the flow
derives the outline from the measured areas instead. The lane is stretched
beyond its SRAM row to hold 52%, and the spine is planned at 540 µm, because
the top's cells and every lane net meet in its middle. At RTL freeze the routed
lane holds 1,000,727 µm² of cells, which gives a lane of 4,023.84 x 740.88 µm
and a die of 8,087.52 x 2,018.52 µm (16.33 mm², spine 536.76 µm) at 4:1 (the
flow document gives the derivation and the runs give the figures).

Stream pins
~~~~~~~~~~~

The reference and camera ports are 144 signals, and ``clk_pixel`` makes 145.
Each needs a vertical TopMetal1 track from the north edge to the spine, at the
kit's pitch of 3.28 µm, so the stream pins need about 476 µm of edge plus the
width of the lanes' TopMetal1 straps that fall in between. The results and
summaries are 54 signals, about 177 µm on the south edge.

SRAM read
~~~~~~~~~

The slow Liberty files (1.08 V, 125 °C) give a clock-to-output delay of 7.30
to 7.71 ns for the two-port table banks and 7.17 to 7.58 ns for the line
buffer, over their slew and load tables.

.. code-block:: text

   period                  10.00 ns
   read, slowest           -7.71
   5% derate on the read   -0.39
   setup uncertainty       -0.30
   remains                  1.60 ns

That 1.6 ns covers the wire and the capture flop's setup. The setup of
``sg13g2_sdfrbpq_1`` at the slow corner is about 0.3 ns for the SRAM's
output slews (0.04 to 0.23 ns), so about 1.3 ns remains for the wire. This
is why the capture flop stands at the pin edge with no logic in between.

SRAM input hold
~~~~~~~~~~~~~~~

The address and data hold of the macros is about 1.0 ns at the slow corner
and 0.3 to 0.4 ns at the fast corner (1.32 V, -55 °C), read from the Liberty
tables at clock slews of 0.1 to 0.2 ns and sharp data edges. A flop's
clock-to-output does not cover that, so each active SRAM input needs one or
two ``sg13g2_dlygate4sd3_1`` delay cells (16.3 µm² each).

.. code-block:: text

   active inputs   6 bank ports x (10 + 30 + 3) + line buffer (10 + 60 + 3) = 331
   delay cells     at most 2 x 331                                          = 662
   area            662 x 16.3 = 10,800 µm², 2.4% of 450,000 µm² (estimate)

The hold buffers of a level must stay under 10% of its cell area, so this
leaves about 7.6% for the rest.

Refit latency
~~~~~~~~~~~~~

A sample that reaches the top loads the sample register at edge 0, and its
five nodes are written in all four tables at edge 8 (edge 9 at a
``CYCLES_PER_PIXEL`` of 3). That is within the 10 cycles allowed, and the
in-flight compare and select take the single cycle at edge 4.

Before edge 0 the sample passes its lane's input register and the pending
register, both in the spine. The first cuts the wire from the lane's pins,
and the second keeps the round-robin choice out of the cycle that splits
each node into bank and address. The sample register therefore loads at the
earliest on the third edge after the lane raises ``smp_valid``, and later if
the grid edge, another lane or a table access comes first. Like the wait for
the grid edge, this time is not counted in the 10 cycles, which start at the
sample register. A table access loads the sample register at the earliest on
the second edge after ``table_request`` rises, because its node is located
and registered at the first.

Shift stagger
~~~~~~~~~~~~~

The groups must launch at least 3 ns apart at the slow corner. A 4 ns step
allows the clock trees of two groups to differ by up to 1 ns.

.. code-block:: text

   span at slow          4 steps x 4 ns      = 16 ns
   left before next edge 20 - 16             =  4 ns
   speed ratio           0.538 / 0.240       =  2.24  (sg13g2_dlygate4sd3_1, slow over fast)
   step at fast          4 / 2.24            =  1.8 ns

A 3 ns step at the fast corner would be 6.7 ns at slow, a span of 26.9 ns,
longer than the 20 ns period, so no delay line holds 3 ns at both corners. The
requirement is read at the slow corner, which the statement of work names
for its requirements, and the fast separation is reported beside it.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times the heavier of the sustained workload
and random-fill shift. Static drop scales with current, so at the measured
workload the limit is 2 / 1.25 = 1.6%. The drops of the two levels add, and
we share the 1.6% as 0.6% inside a lane and 1.0% in the top.

Throughput
~~~~~~~~~~

.. code-block:: text

   planned    4 pixels per 2 cycles   1,000 pixels in 500 cycles
   limit      4 pixels per 3 cycles   1,000 pixels in 750 cycles

The sustained workload reports ``FIGURE cycles_per_kpixel N`` (cycles of
``clk_pixel`` per 1,000 pixels in steady state, rounded up). At 500 a
4,000-pixel line takes 2,000 cycles, which is 50 kHz.

Flops and chains
~~~~~~~~~~~~~~~~

Two chains of at most 3,000 flops allow 6,000 flops in a lane. We plan at most
5,600, which leaves 400 (about 7%) for changes after the first synthesis. The
largest array is the per-tile-column state, for at most 40 tile columns. Each
holds the maximum (8 bits), the flagged count (8), the flatness reference
CMYK (32) and the flat flag (1), 49 bits, or 1,960 flops (estimate). The
camera sums are kept only in the two candidate entries and not per tile
column, which is what holds this array near 2,000 flops.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - item
     - budget
     - basis
   * - lane outline
     - 2,921.28 x 657.72 µm
     - kit LEF, 52% target
   * - die
     - 5,882.56 x 1,470.64 µm, spine 155.20 µm
     - derived
   * - lane cells
     - 18,000 cells, about 450,000 µm² final
     - estimate
   * - top cells
     - 13,000
     - estimate
   * - lane flops
     - at most 5,600
     - two chains of 3,000
   * - SRAM read slack
     - 1.60 ns for wire and setup
     - kit Liberty
   * - SRAM input hold cells
     - at most 2.4% of lane area
     - estimate
   * - hold buffers
     - under 10% of each level's cell area
     - requirement
   * - refit
     - 8 cycles of 10, select in one cycle
     - lane contract
   * - shift stagger
     - 4 ns at slow, about 1.8 ns at fast
     - kit Liberty
   * - IR drop
     - 0.6% lane, 1.0% top at the measured workload
     - derived
   * - throughput
     - 500 cycles per 1,000 pixels, at most 750
     - requirement
