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
save an adder. The reason is the equivalence proof.
``make -f flow/refit.mk refit-equiv`` proves the engine equal to the engine of
commit 1d499aa, kept as a frozen reference, in two stages. First it proves
the multiplier equal to ``weight * factor`` once for each of the 512 weights,
because SAT decides no 9 x 11 bit multiplier against one of another structure
in useful time.
Then it stands that specification in for the multiplier and proves every
next-state function of the engine with ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` (3,473 equivalences, about 4 minutes for both stages). With
binary products at the boundary that second step is a sum of five numbers,
which SAT decides in seconds. With carry-save rows at the boundary it is a
sum of ten, which neither Yosys's SAT nor ABC decided in 10 minutes.

``make -f flow/refit.mk refit-timing`` synthesizes the engine alone with the
flow's synthesis settings and times it in OpenSTA at the slow corner (10 ns,
0.3 ns setup uncertainty, 5% derate). It reports the netlist as synthesis
leaves it, with no wire load and with 5 fF on every net, and the same netlist
after the flow's own treatment: ABC's buffers removed as at the floorplan,
then ``repair_design`` and ``repair_timing`` as at placement, asked for 1.5 ns
of margin, with 5 fF on every net and no placement. These are synthesis-level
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
-0.31 ns, so about 2.3 ns went to wires and placement there. Built in r35,
the new engine missed by 2.48 ns against r34's 2.58 ns, so the routed gain
was 0.10 ns. In r37's sign-off at the slow corner the prediction (into
``factor``) misses by 2.60 ns and the update (into ``tbl_wdata``) by 1.72 ns,
and the top's worst path is now the arbiter into the pending register
(-2.94 ns).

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
       sample register, in-flight store of the previous entry (5 nodes),
       LMS update, broadcast to the four table ports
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

Each lane has one clock port ``clk``, driven straight from its own clock mux
in the top (``u_clock_mux_lane0`` to ``u_clock_mux_lane3``), and builds its
own tree behind it. In the top, ``clk_pixel`` is buffered to the five muxes
that take it, and the trees of the top's own logic are built behind
``u_clock_mux_pixel`` (pixel logic) and ``u_clock_mux_fabric`` (AHB slave).
Both levels use ``sg13g2_buf_16`` with sinks clustered by eight. In r37 the
lane's tree has 1,395 buffers for 6,048 sinks under 104 roots, the clock gates
among them, and the top's has 862 buffers for 4,837 pixel and 131 fabric
sinks. The top's tree leaves out the lanes' insertion delay, so the skew
between the lanes' registers and the top's is left to timing repair. In r37
the lane's clock arrives at its registers 2.21 to 2.65 ns after its pin at
slow. In test mode the stagger's group clocks and the top's own ``clk_shift``
branch reach their muxes through feed buffers every 400 µm (32 and 10 in r37),
and delay cells on the fabric mux's ``clk_shift`` input hold the fabric tree
within about half a cell of the pixel tree (three from the tree stage and two
more from the ECO stage in r37, which left -0.146 ns). The flow notes (Clock
tree) give the steps.

Each lane has one reset port ``rst_n``. ``rst_pixel_n`` is synchronized into
``clk_pixel`` for both assertion and release by three plain flops, and one
register stage, a flop for each lane and one for the top kept apart in
synthesis, then drives ``rst_n`` of all four lanes and the top's pixel logic.
Every pixel-domain flop resets synchronously. All four lanes therefore stop
and start on the same edge, and a reset can never catch a table write in some
lanes and not in others. ``rst_fabric_n`` asserts asynchronously and is
released through a synchronizer. The minimum reset lengths and the outcome of
each one-sided reset are in :doc:`interface` (Resets).

The crossing is built so that neither reset can corrupt a transfer. The held
address, data and command registers have no reset, nor have the next command
registers that they load from (``next_write``, ``next_table``,
``next_index``), which load when the slave takes an access. The held command,
with the write data from the bus, loads at the first edge at which the
handshake is clear in START (``held_loaded`` clear), and ``req`` rises only at
the next such edge (``held_loaded`` set), at which every held flop keeps its
value. A ``rst_fabric_n`` fall next to the edge where ``req`` rises therefore
cannot change the command, through the slave's flops or through the bus,
whose write data a master held in reset by the same pin may change as the
pin falls. ``held_loaded`` decides whether the held flops load at that edge,
and it has no reset, so no reset can change it next to the edge: a reset that
clears the slave's state there takes away the launch and keeps the held flops
as they are. ``held_loaded`` clears at the first edge of a reset, since there
is no launch in IDLE. A fall next to the first load clears the slave before
``req`` can rise. After either reset no request starts until the previous
handshake has cleared on both sides. The pixel side takes a request that is
already high when its reset releases as already seen, so that it is never
performed twice. An access that needs the pixel domain while that domain is
in reset ends with ERROR.

The AHB slave learns of a pixel reset from its own copy of the pin.
``rst_pixel_n`` passes through a two-flop synchronizer in ``clk_fabric``
(``u_rst_pixel_sync``), whose output clears the ``clean`` flop synchronously,
and an access that finds ``clean`` low ends with ERROR. ``clean`` feeds the
slave's ``state``, ``ready``, ``answering``, ``req`` and ``ahb_hresp`` flops,
the load of the held command and ``ahb_hreadyout``. The RTL before commit
24161b6 cleared ``clean`` from the pin directly. Its release was safe, but a
fall next to a ``clk_fabric`` edge while an access was in START, in WAIT or in
its OKAY cycle could split the decisions of those flops. In WAIT with the
acknowledge seen, ``state`` could take IDLE while ``ready`` stayed 0, which
held ``ahb_hreadyout`` at 0 until ``rst_fabric_n``. In START with the
handshake clear, ``req`` could rise while ``state`` went to ERROR, and nothing
dropped ``req`` again, so the next access hung. Now only the synchronizer's
first flop sees the pin, and ``clean`` changes only at a clock edge. We use a
synchronous clear and not an asynchronous assertion with a synchronized
release, because the hazard is in the assertion.

The clear costs a later cut-off. We count the ``clk_fabric`` edges after the
fall, with an edge at the same instant as the fall counted as 0. The first
synchronizer flop normally takes the low level at edge 1 and ``clean`` is
cleared at edge 3. A fall next to edge 0 or edge 1 can move that one edge
either way, to edge 2 or edge 4. An OKAY is withdrawn once ``clean`` is clear,
so an access answered at edge 1 or 2 keeps its normal answer, one answered at
edge 3 or 4 can end either way, and every access answered later ends with
ERROR. Nothing else ends an access in the first two edges, since the pixel
side needs five ``clk_pixel`` edges (three synchronizer flops, the register
stage and the register file) before ``up`` falls. The rule for verification is
in :doc:`interface` (Resets).

The testbench drops ``rst_pixel_n`` at every eighth of a ``clk_fabric`` period
and 1 ps either side of the edges, through every state of a register read, and
next to every edge of a table write (``+test=resets``, the phases shared
between its two seeds). A zero-delay simulation gives every flop the same
value of ``clean``, so that sweep found no hang on the old RTL.
``make check-ahb-split`` runs two copies of the slave on one bus, with a
reset pin falling 1 ps before a ``clk_fabric`` edge in one copy and 1 ps after
it in the other, next to every edge from the one before an access to the
second after its answer. For ``rst_pixel_n`` each flop of the late copy then
takes the early copy's value or keeps its own at random. For ``rst_fabric_n``
the late copy is mixed just before the edge. Each bit that the early reset
has changed takes its reset value or keeps its own, as if ``rst_n`` reached
that flop before or after the edge. After the edge each bit of the flops
without reset (the held and next command registers and ``clean``) takes the
early copy's value or keeps its own, as if the reset had changed its input in
time for some of them and not for others. A third copy meets the edge with
the late copy's mixture and some more of the reset bits on top (in half the
trials all bits of one flop chosen at random, in the others a random choice),
as the inputs of flops without reset see a reset bit that the flops with
reset, ``req`` among them, did not see in time. After the edge each of those
bits in the late copy takes the third copy's value: all of them, none or a
random choice, the three equally often. Each copy takes ``rst_n`` from its
own ``rcc_fabric_reset``. A ``req`` that the reset drops 1 ps after the edge that
raised it is taken by the pixel side in one run of each mix and missed in the
other, and each of the two runs is made with a master whose write data stays
on the bus through the reset and with one whose data register the pin clears,
so that ``HWDATA`` goes to 0 as the pin falls in the early copy. Every
command that the pixel side executes must be the access on the
bus, with its direction, target, index and data, or nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - accesses
     - trials per seed
   * - ``rst_pixel_n``
     - register read, table write
     - 434 (14 per edge)
   * - ``rst_fabric_n``
     - register write (``SPOT_R_HI``) and read, table write and read, a
       refused write to ``ID`` after a table write
     - 14,400 (200 per edge)

The check runs seeds 1 to 4 and stops at the first failure. For
``rst_pixel_n`` no flop but the synchronizer's first differs between the
copies, so no trial splits. The checks' self-test keeps five older slaves on
which the check must fail. On the one whose ``clean`` the pin cleared
directly it finds hangs. On the one whose next command registers ``rst_n``
cleared it finds partly cleared commands, for example a write of
``SPOT_R_HI`` (word 9) executed as a write of ``CTRL`` (word 1). On the one
that loaded the held command only at the edge where ``req`` rises it finds
partly loaded commands, and the previous access's command launched with a
refused write's data when the reset reaches ``state[1]`` before the edge that
ends an ERROR response and ``state[0]`` after it. On the one that loaded the
write data from the bus at every launch edge, including the edge where ``req``
rises, it finds writes executed with data that was never written, for example
a write of ``SPOT_R_HI`` executed with data partly or wholly 0 when the pin
clears ``HWDATA`` just before that edge (14 of 14,400 trials on seed 1 with
the third copy). On the one whose ``held_loaded`` had an asynchronous reset,
it finds writes executed with data partly taken from the bus after the pin
cleared it, when the reset clears ``held_loaded`` in time for the held flops'
load enable and not for ``req`` (5 of 14,400 trials on seed 1).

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

The delay line ``u_stagger`` (``rcc_shift_stagger``, 28
``sg13g2_dlygate4sd3_1`` cells with a tap every seven, dont_touch) is fixed by
the top's floorplan at the west end of the spine, 20 to 80 µm from the west
edge at the spine's mid-height, next to the ``clk_shift`` pin. The step is
derived under Budgets. The stagger select is fixed by case analysis in each
mode. A delayed group clock can still be high after the next undelayed edge,
so ``scan_en`` and ``test_mode`` may change only after ``clk_shift`` has been
low for a full period. The top's clock muxes are plain mux cells, so
``test_mode`` may also change only while ``clk_pixel`` and ``clk_fabric`` are
low.

There are ten chains of at most 3,000 flops. Chains ``2k`` and ``2k + 1`` run
through lane ``k`` and chains 8 and 9 through the top, and no chain crosses a
group. The kit's scan flop has no scan-enable condition on its D checks, so in
shift the functional paths between groups would show the whole stagger as
hold misses. Those paths and the clock-gate enables carry nothing in shift. A
separate scan mux in front of every flop would let case analysis remove the
arcs, but would cost about 100,000 µm² a lane, so the shift constraints cut
these paths by false paths between the top's group and the lane groups, with
their written reason. Each chain's ports are timed for hold and setup in shift
at both corners against its own group's clock edge, so the tester drives and
strobes each group at times of its own in every period, not at the
``clk_shift`` edge. :doc:`stagger` gives these windows and how the stagger is
built and measured.

While ``test_mode`` is 0 every ``scan_out`` bit is 0. What ``scan_out`` and
the registers (``SAMPLE_COUNT`` among them) show in and after test mode is
given in :doc:`interface` (Test mode).

Floorplan
---------

The outline is 4:1, with the render engine to the north and the defect
classifier to the south. Lanes 0 and 2 lie along the north edge and lanes 1
and 3 along the south edge, west lanes on the west. The top's spine runs the
full width between the two rows and holds all of the top's cells. The refit
engine stands at its middle, where a fence 1,500 µm wide around the centre
holds it during global placement. The rest of the top's logic is placed
freely. In r37 the registers of the AHB slave stood about 1.6 mm west of the
centre and those of the stream distributor about 0.8 mm west of it (medians).
Only the stagger is fixed, at the west end. The west and east lanes are
separated by a plain channel of 39.84 µm, the most that the site grid leaves
under the limit of 40 µm.

.. code-block:: text

                  ref_*, cam_*, clk_pixel (north, near the centre)
   +---------------------------------+--+---------------------------------+
   | lane 0  R0    [LB][B2][B1][B0]  |  |  [B0][B1][B2][LB]    lane 2  MY |
   |               logic      ports >|  |< ports      logic               |
   +---------------------------------+--+---------------------------------+
   | spine: stagger ....... AHB ..... distributor, refit engine ......... |
   +---------------------------------+--+---------------------------------+
   |               logic      ports >|  |< ports      logic               |
   | lane 1  MX    [LB][B2][B1][B0]  |  |  [B0][B1][B2][LB]   lane 3 R180 |
   +---------------------------------+--+---------------------------------+
   west: ahb_*, clk_fabric, clk_shift,         south: res_*, sum_*
         rst_*, test_mode, scan_*                     (near the centre)

   B0..B2 table banks, LB line buffer, channel of 39.84 µm between west and east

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
of an 8 mm die.

The stream pins are spread along the north edge over lanes 0 and 2 near the
centre and reach the spine on TopMetal1 between the lanes' straps. The result
and summary pins sit on the south edge in the same way. Each of these pins
stands on every other TopMetal1 track (3.28 µm apart), in the order of their
names from west to east (``cam_*``, ``clk_pixel``, ``ref_*`` on the north
edge), and no pin stands in a 7.2 µm gcell column that a lane strap touches.
In r37 the 145 north pins span 1,994 µm and the 54 south pins 768 µm around
the centre. The camera input register is therefore in the spine, one lane
height from its pin. The west edge takes the AHB port, ``clk_fabric``,
``clk_shift``, both resets and the test ports, 123 pins on Metal3 that the
pin placer spreads over the spine's height (746 to 1,264 µm from the south
edge in r37). The east edge has no pins.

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
     - TopMetal2 over the whole die, TopMetal1 beside and in line with the
       lanes' straps (see Power grid)

Each rail is fed by six TopMetal2 taps, three on the north edge and three on
the south edge, at about a sixth, a half and five sixths of the width.

Routing across the spine
~~~~~~~~~~~~~~~~~~~~~~~~

Over a lane the top can only route upright, on TopMetal1 between the lane's
straps, because the lane's abstract blocks Metal1 to Metal5. Every horizontal
wire of the top therefore runs in the spine on Metal3 and Metal5, and that
includes the run from each lane pin to the logic that it meets. A net crosses
every vertical cut between its westmost and eastmost pin at least once, so the
number of nets with pins on both sides of a cut is the fewest horizontal
tracks that the cut needs. We count it along the spine and compare it with
the tracks that the spine has.

Each lane has its 1,059 signal pins and its clock on the spine edge, one every
1.44 µm from 20 µm off the root end, on Metal2 and Metal4 in turn. Each pin
keeps 1 µm clear of the via stacks under the lane's TopMetal1 straps, and
the clock takes the Metal4 slot nearest 200 µm from the root end. The order
is fixed by the lane's pin script, each bus in bit order:

.. list-table:: Lane pins from the root end, r37
   :header-rows: 1

   * - pins
     - count
     - from the root end (µm)
   * - ``tbl_rdata``, ``tbl_wdata``, ``tbl_addr``, ``tbl_bank``, ``tbl_en``,
       ``tbl_write``, ``tbl_valid``
     - 409
     - 20.2 to 682.6
   * - ``smp_data``, ``smp_valid``, ``smp_ready``
     - 137
     - 684.0 to 906.2
   * - ``cfg_data``, ``cfg_addr``, ``cfg_valid``
     - 18
     - 907.7 to 940.3
   * - ``ref_data``, ``ref_valid``, ``ref_sof``, ``ref_ready``
     - 43
     - 941.8 to 1,009.9
   * - ``cam_data``, ``cam_valid``, ``cam_ready``
     - 32
     - 1,011.4 to 1,063.7
   * - ``res_data``, ``res_valid``, ``res_ready``
     - 11
     - 1,065.1 to 1,083.8
   * - ``sum_data``, ``sum_valid``, ``sum_ready``
     - 38
     - 1,085.3 to 1,150.1
   * - ``seam_lo_in_*``, then ``seam_lo_out_*``
     - 182
     - 1,151.5 to 1,467.8
   * - ``seam_hi_in_*``, then ``seam_hi_out_*``
     - 182
     - 1,469.3 to 1,785.1
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``
     - 7
     - 1,786.6 to 1,795.2
   * - ``clk``
     - 1
     - 200.2

Lanes 0 and 1 are mirrored about the spine (R0 and MX), so their pins stand
at the same x, and so do those of lanes 2 and 3. A cut on either side of the
centre thus carries the buses of two lanes.

For the lane buses we assume that each per-lane bus runs straight from its
pins to the die's centre, where the refit engine and the other shared logic
stand, and that each seam column runs straight from the output pin of one
lane to the input pin of the lane that it feeds. Lanes 1 and 2 exchange their
low seams across the centre, while the other seams stay on their own side.
A bus that all four lanes share (``tbl_wdata``, the table controls other than
``tbl_valid``, ``cfg_*``, ``test_mode`` and ``scan_en``) is one net a bit and
crosses a cut once. The top reads 180 of lane 1's 192 ``tbl_rdata`` bits and
90 of each other lane's, and the pins that it leaves open are not counted. For
a placed top the count is also made for every net from its pins' positions,
and the nets from a lane pin to the first gate or register behind it,
through buffers, are counted as lane buses.

.. begin generated by scripts/spine_demand.py: demand

The tables below are generated by ``scripts/spine_demand.py`` from the RTL
ports, the pin order of ``flow/rcc_lane/pins.tcl`` and the placed top of run
r34 (``3_place.odb``), with the guides of its global route (``python3
scripts/spine_demand.py --placed build/pelmo_rcc/3_place.odb --run r34
--routed build/pelmo_rcc/5_1_grt.odb --update doc/specification.rst``).

Lane buses, each taken straight from its pins to the die's centre, and each
seam column straight from the output pin to the input pin. Where the top was
placed, the logic that a bus meets stands at the median position of the first
gates and registers behind its pins, measured from the centre towards the
lane's own side (a negative distance is across the centre):

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 22 10 12

   * - ports
     - bits a lane
     - lanes
     - pins from the root end (µm)
     - meets in the top
     - horizontal wire a bit (µm)
     - nets across the root-end cut (west / east)
   * - ``tbl_rdata``
     - 192 (90, 180, 90, 90 connected)
     - each
     - 20.2 to 334.1
     - refit engine (``u_refit``), placed 89 to 159 µm from the centre
     - 181
     - 270 / 180
   * - ``tbl_wdata``
     - 150
     - all four, one net a bit
     - 335.5 to 587.5
     - refit engine (``u_refit``), placed 120 µm west of the centre
     - 961
     - 150 / 150
   * - ``tbl_valid``, ``tbl_write``, ``tbl_en``, ``tbl_bank``, ``tbl_addr``
     - 67
     - each, and shared ``tbl_write``, ``tbl_en``, ``tbl_bank``, ``tbl_addr``
     - 589.0 to 693.1
     - refit engine (``u_refit``), placed 551 µm east of the centre
     - 1,283
     - 68 / 68
   * - ``smp_valid``, ``smp_ready``, ``smp_data``
     - 137
     - each
     - 694.6 to 918.7
     - refit engine (``u_refit``), placed 614 to 659 µm from the centre
     - 827
     - 274 / 274
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - 18
     - all four, one net a bit
     - 920.2 to 944.6
     - configuration registers (``u_register_file``), placed 954 µm west of the centre
     - 1,905
     - 18 / 18
   * - ``ref_valid``, ``ref_ready``, ``ref_sof``, ``ref_data``
     - 43
     - each
     - 946.1 to 1,015.7
     - distributor skids (``u_distributor``), placed 917 to 975 µm from the centre
     - 1,004
     - 86 / 86
   * - ``cam_valid``, ``cam_ready``, ``cam_data``
     - 32
     - each
     - 1,017.1 to 1,071.4
     - distributor skids (``u_distributor``), placed 1,053 to 1,065 µm from the centre
     - 1,067
     - 64 / 64
   * - ``res_valid``, ``res_ready``, ``res_data``
     - 11
     - each
     - 1,072.8 to 1,087.2
     - result merger skids (``u_result_merger``), placed 948 to 1,099 µm from the centre
     - 1,100
     - 22 / 22
   * - ``sum_valid``, ``sum_ready``, ``sum_data``
     - 38
     - each
     - 1,088.6 to 1,151.0
     - summary merger (``u_summary_merger``), placed -827 to 1,136 µm from the centre
     - 1,142
     - 76 / 76
   * - ``seam_lo_out_valid``, ``seam_lo_out_data``, ``seam_lo_in_valid``, ``seam_lo_in_data``
     - 182
     - each
     - 1,152.5 to 1,450.6
     - seam router stages (``u_seam_router``)
     - 1,397
     - 182 / 182
   * - ``seam_hi_out_valid``, ``seam_hi_out_data``, ``seam_hi_in_valid``, ``seam_hi_in_data``
     - 182
     - each
     - 1,452.0 to 1,750.1
     - seam router stages (``u_seam_router``)
     - 150
     - 0 / 0
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 7
     - each, and shared ``test_mode``, ``scan_en``
     - 1,751.5 to 1,760.2
     - west pins, reset stage (``u_pixel_reset``)
     - 3,777
     - 12 / 12

A vertical cut of the spine crosses 1,259 Metal3 and 1,259 Metal5 tracks
(0.42 µm pitch over 529.20 µm). The reserves of ``route_adjustments`` (0.15
and 0.15) leave 2,140, and 2,076 when each layer's share is rounded down in
every gcell of 7.2 µm, as the global router does. The spine's grid has no
strap on either layer, but at each TopMetal1 strap the via stacks down to the
Metal1 rails take 70 Metal3 and 210 Metal5 tracks, which leaves 1,902 there
(1,796 in gcells).

Nets across a vertical cut, at a distance from the die's centre (west / east):

.. list-table::
   :header-rows: 1

   * - from the centre (µm)
     - lane buses, modelled
     - lane buses, r34
     - top pins, r34
     - the rest, r34
     - every net, r34
     - global route, r34
   * - 20
     - 1,222 / 1,132
     - 411 / 411
     - 27 / 29
     - 1,224 / 1,224
     - 1,662 / 1,664
     - 1,790 / 1,882
   * - 100
     - 1,159 / 1,072
     - 513 / 395
     - 14 / 39
     - 1,327 / 1,419
     - 1,854 / 1,853
     - 1,945 / 1,997
   * - 200
     - 1,070 / 1,012
     - 520 / 395
     - 17 / 58
     - 1,247 / 1,304
     - 1,784 / 1,757
     - 1,918 / 1,871
   * - 300
     - 988 / 958
     - 444 / 389
     - 15 / 59
     - 1,236 / 1,213
     - 1,695 / 1,661
     - 1,786 / 1,748
   * - 400
     - 927 / 927
     - 396 / 343
     - 22 / 55
     - 1,216 / 1,110
     - 1,634 / 1,508
     - 1,717 / 1,620
   * - 500
     - 864 / 864
     - 304 / 287
     - 14 / 53
     - 1,141 / 1,129
     - 1,459 / 1,469
     - 1,562 / 1,601
   * - 600
     - 805 / 805
     - 256 / 260
     - 20 / 49
     - 939 / 1,021
     - 1,215 / 1,330
     - 1,331 / 1,493
   * - 800
     - 628 / 628
     - 249 / 243
     - 6 / 20
     - 676 / 522
     - 931 / 785
     - 1,051 / 961
   * - 1,000
     - 408 / 406
     - 105 / 116
     - 2 / 11
     - 600 / 410
     - 707 / 537
     - 837 / 610
   * - 1,200
     - 194 / 194
     - 21 / 66
     - 1 / 0
     - 432 / 169
     - 454 / 235
     - 579 / 281
   * - 1,500
     - 52 / 52
     - 35 / 54
     - 56 / 0
     - 102 / 53
     - 193 / 107
     - 249 / 193
   * - 2,000
     - 18 / 0
     - 18 / 0
     - 83 / 0
     - 11 / 0
     - 112 / 0
     - 113 / 2
   * - 3,000
     - 18 / 0
     - 18 / 0
     - 83 / 0
     - 11 / 0
     - 112 / 0
     - 113 / 0

The lane buses need at most 1,222 tracks on the west side, 20 µm from the
centre, and 1,132 on the east side, 20 µm from it, 68% of the 1,796 at a strap
column. The nets of r34's placement need at most 1,884 tracks on the west
side, 88 µm from the centre, and 1,875 on the east side, 122 µm from it, 88
more than the 1,796 at a strap column, so the strap columns from 39 to 203 µm
west and from 58 to 176 µm east of the centre are short. The global route of
r34 (``5_1_grt.odb``) has at most 1,994 Metal3 and Metal5 guides across a
gcell boundary on the west side, 57 µm from the centre, and 2,020 on the east
side, 88 µm from it.

.. end generated by scripts/spine_demand.py: demand

The lane buses alone take 1,222 tracks at the west root end and 1,132 at the
east one. Almost all of them are buses that the shared logic must take: the
read words (270 on the west side and 180 on the east, because lane 1 sends
all six words for the refit and the other lanes only the three that a table
read-back uses), the samples (274 a side), the shared table bus (216), the
streams, results and summaries (248 a side), the configuration bus (18), the
low seams between lanes 1 and 2 (182) and the test and reset pins. No pin
order changes the figure at the root end, because every one of these nets
passes it.

The top's own nets come on top of that. With r34's placement the peak lies
about 100 µm either side of the centre, where the runs of the lane buses to
the shared logic meet the refit engine's own wiring and the stream pins. It is
over what the router has at a strap and under what it has between straps, so
the spine's middle is short exactly at its strap columns. The count is a lower
bound, and r34's global route comes close to it. Near the peak its guides
cross a cut at most 5% more often than the nets of the routed database, whose
repair on the global route has added 60 to 90 crossings there to the placed
count above.

The congestion report of r34's global route (``5_1_grt_congestion.rpt``, after
the stage's repair) bears this out. Of its 2,960 gcells over capacity, 616 are
in the spine, and 602 of those lie in gcell columns that hold a TopMetal1
strap, at the nine strap pairs from 337 µm west to 267 µm east of the centre,
589 of them within 250 µm. In those gcells the horizontal capacity is 24 to 28,
mostly 25, and the usage 25 to 30, mostly 26. The other 14 stand in columns
without a strap within 160 µm of the centre, at a capacity of 27 or 28 and a
usage one above it. The remaining 2,344 gcells lie over the lanes, 1,750 along
the north edge within 660 µm of the centre and 594 along the south edge within
205 µm, where the stream and result port nets turn sideways. The spine's table
does not cover those.

The figures above are r34's, and the pin positions in them follow r34's lane
grid. Since r35 the pins keep clear of the via stacks only and end 1,795.2 µm
from the root end (the lane pin table), in the same order, so the counts at
the root ends are the same. The tracks that a strap column loses (70 on
Metal3 and 210 on Metal5) were measured on r34's grid, and have not been
measured on the built one.

r37's first global route left an overflow of 2,864 in 2,646 gcells
(``scripts/grt_overflow_regions.py`` on its congestion report). 344 of those
gcells are in the spine, 36 in the channel and 2,266 over the lanes, 2,258 of
them within 300 µm of the die's edge and every one of those on a port net.

The middle of the spine is short. The peak about 100 µm from the centre lies
where the root-end buses and the refit engine's own nets overlap. A pin order
with each seam input beside its output, and regions for the per-lane units
under their pins, were studied on r34's placement and took only a dozen nets
off that peak. They were not built. The lane keeps the order above, and the
top has no region but the refit engine's fence. r34's global route needs up
to 2,020 tracks there, against 1,796 at a strap in this count (the router
itself gives a strap gcell 25, or about 1,840 across the spine), so 180 to
220 tracks are missing at each strap column within 250 µm of the centre.
That takes more tracks there or fewer nets. With reserves of 0.05 on Metal3
and Metal5 the same count gives 2,088 at a strap (``--reserve Metal3=0.05
--reserve Metal5=0.05`` on r34's placed top), and with 0.10 it gives 1,942,
which is not enough. Every 10 µm of spine height adds about 40, so the spine
would need 45 to 55 µm more. A strap column without its via stacks would
regain 280 tracks before the reserves, at a cost in IR drop where the shift
workload's drop is already worst. Fewer nets at the centre need RTL changes,
for example a table read-back from lane 1 alone, which would take 90 read nets
off the west root end and 180 off the east one.

Power grid
----------

The block takes its supply at its long edges only. Each rail has six taps on
TopMetal2, three on the north edge and three on the south edge at x 1,341,
4,024 and 6,706 µm, so every milliampere that the spine draws has crossed a
lane band of 741 µm first. TopMetal2 carries the current east and west, in
horizontal straps over the whole die. TopMetal1 carries it north and south, in
the lanes' straps and in pairs of the top's between them, and in the spine it
feeds the via stacks down to the Metal1 rails. The hard part is the middle of
the spine. The top's logic is densest there, and it lies under the corridor
where the stream and result nets run down TopMetal1 over the lanes (the pins
span 1,994 µm on the north edge and 768 µm on the south in r37). No power
strap may take those tracks, so over the corridor TopMetal1 stays sparse and
the current for the spine's middle comes round the corridor's sides on
TopMetal2.

Currents
~~~~~~~~

The figures are from ``scripts/check_ir.py`` and ``scripts/ir_split.py`` on
r34's placed databases. Shift toggles every scan flop output 0.5 times a
20 ns cycle. The functional figures are a vectorless estimate at an input
activity of 0.1, which gives a placed lane more power (46.3 mW) than the
sign-off workload gives the final one (32.8 mW). The classes are those of
OpenSTA's power report.

.. list-table:: Power of each level by class, mW
   :header-rows: 1

   * - class
     - lane, shift
     - lane, functional
     - top's own, shift
     - top's own, functional
   * - clock network
     - 0.57
     - 1.07
     - 0.54
     - 0.51
   * - flops
     - 26.15
     - 28.02
     - 18.25
     - 7.79
   * - combinational
     - 90.81
     - 15.33
     - 211.91
     - 8.93
   * - SRAMs
     - 2.18
     - 1.90
     - none
     - none
   * - total
     - 119.70
     - 46.33
     - 230.69
     - 17.23

The placed databases have no clock tree. r34's lane draws 130.7 mW in shift
after its tree (10.9 mW of it in the tree) and 137.7 mW in its final database
with the extracted parasitics. The die draws 710 mW in shift, which is 592 mA
in each rail and 99 mA a tap on average. We design for r33's final figure of
841 mW, which is 701 mA a rail and 117 mA a tap. r37's final databases draw
726.6 mW in shift, and each rail's six taps carry 605.5 mA, from 73.7 mA at a
centre tap to 121.9 mA at the busiest (r37 IR reports, Tap currents).

In shift the wrappers hold every SRAM enable at 0 (MEN, REN and WEN of each
port, the BIST ones included, 42 pins a lane), as the shift constraints'
case analysis shows. OpenSTA still gives those pins a propagated duty and so
charges each SRAM its enabled clock power (0.45 mW, 0.82 mW for the line
buffer). With the enables at 0 the Liberty files give the macros no clock
power, so these 2.18 mW are pessimistic.

The top's own shift current is concentrated. 69% of it is drawn in 1 mm of
the spine's middle (x 3,500 to 4,500 µm), and a 50 x 50 µm window of the
refit engine's arithmetic draws up to 9 mW (7.5 mA), 75 times the spine's
average, mostly in XNOR and NAND cells of 0.2 mW each.

Resistances
~~~~~~~~~~~

The analysis takes the kit's technology LEF, which gives the maximum column
of the SG13G2 Process Specification (Rev. 1.2, sections 2.13 and 2.14).

.. list-table::
   :header-rows: 1

   * - layer
     - sheet resistance
     - cut
     - resistance a cut
   * - TopMetal2
     - 14.5 mΩ/sq
     - TopVia2
     - 2.2 Ω
   * - TopMetal1
     - 21 mΩ/sq
     - TopVia1
     - 4.0 Ω
   * - Metal2 to Metal5
     - 103 mΩ/sq
     - Via1 to Via4
     - 20 Ω
   * - Metal1
     - 135 mΩ/sq
     -
     -

A strap wider than 30 µm needs slits (SG13G2 Layout Rules, Rev. 0.4, section
7.3, rule Slt.c), TopMetal2 lines wider than 5 µm keep 5 µm apart (section
5.25, TM2.bR), and TopMetal1 and TopMetal2 may cover at most 70% of the die
(sections 5.22 and 5.25). Note that the flow's databases carry the platform's
wire RC in their layers (Metal1 1.37 Ω/sq, 2 Ω a cut on Via1 to Via4), which
the IR check replaced with the kit's values from r34 on. r33's IR figures
rest on the platform's values.

Where the drop was
~~~~~~~~~~~~~~~~~~

With r34's own grid (5 µm TopMetal2 straps every 60 µm a pair, 3 µm
TopMetal1 pairs every 75.6 µm in the lanes and between them, 5 µm taps) the
top's worst cell in shift drops 66.5 mV on VDD and 72.0 mV on VSS, 6.93% and
7.50% at 1.25 times the power. The VDD cell stands at (4,176, 1,122) µm in
the spine's middle, and its nearest tap is the north one at 4,024 µm.

.. list-table:: Drop from the tap to the worst VDD cell, r34's grid, shift, mV
   :header-rows: 1

   * - point
     - TopMetal2
     - TopMetal1
     - Metal1
   * - north edge above the cell, 152 µm along the edge strap from the tap
     - 14.5
     -
     -
   * - spine's north edge above the cell
     - 31.5
     - 31.0
     -
   * - above the cell
     - 37.4
     - 38.8
     - 66.5 at the cell

A third of the drop arises within 150 µm of the 5 µm tap, a quarter in the
sparse TopMetal1 over the lane, and the last 28 mV between TopMetal1 and the
cell, in the via stacks (Metal5 at 41.4 mV, Metal4 at 46.9 mV) and the rail.
The lanes' own worst drops are 5.09 mV (VDD) and 4.99 mV (VSS), also in their
stacks: Metal5 above the VDD cell is at 0.48 mV and the rail under the stack
at 4.6 mV.

Design
~~~~~~

The shares are those of the IR drop budget below: 7.2 mV inside a lane and
12 mV in the top at the workload's own power.

Lane. The lane's drop sits in the stack from Metal1 to TopMetal1. Under every
TopMetal1 strap the stack has seven cuts on each of Via1 to Via4 on the
0.44 µm rail and seven TopVia1 cuts, 4 x 20/7 + 4/7 = 12.0 Ω. r37's final lane
has 4,998 stacks on VDD and 4,980 on VSS, so its 116 mA in shift (139.3 mW) is
23 µA and 0.28 mV a stack on average. Its worst drop in shift, 4.55 mV on VDD,
is some sixteen times that, so it comes from clusters far denser than the
average. Outside the corridor the lane's TopMetal1 pairs stand every 45.36 µm
(six row pairs) instead of 75.6 µm, so a stack there serves 0.6 times the
rail. The stacks keep seven columns under the wider straps to leave Metal2 to
Metal4 tracks, and the lane's pins keep 1 µm from the stacks rather than from
the whole straps.

Tap and TopMetal2. A tap feeds one strap at a point, and the drop around it
grows with the logarithm of the distance over the tap's size, so both the
tap and the strap must be wide. TopMetal2 carries power only and may cover
most of the die. Its straps are 30 µm wide, the most without slits, every
48.11 µm with VDD and VSS in turn, which is 62% of the die and 47 mΩ/sq a rail
east to west (r34: 174 mΩ/sq). A tap is a 30 x 30 µm square on the outermost
strap of its rail. The half pitch is the spine's 529.2 µm over eleven, so a
strap of one rail lies across each lane edge and joins the lanes' TopMetal1
to the spine's. The other rail crosses that edge on the top's TopMetal1 pairs
outside the corridor.

TopMetal1 over the lanes. The current of a north tap runs east and west on
TopMetal2 and south on TopMetal1. Outside the corridor the lane's 8 µm pair
and the top's 6 µm pair between them give each rail 14 µm every 45.36 µm, 31%
or 68 mΩ/sq north to south (r34: 7.9%, 266 mΩ/sq). Half of the spine's current
from the north, about 110 mA at the design figure, then drops about 1 mV over
a lane band if it spreads over the dense part of both north lanes (6,030 µm,
from the far end to the last 8 µm pair at 3,023 µm in each): 0.068
x 741/6,030 Ω x 110 mA = 0.9 mV. It does not spread evenly, since the middle
taps stand over the corridor. Over the corridor the lane has 15 µm pairs every
75.6 µm, 20% a rail, and the top has no strap there.

Spine. The spine's TopMetal1 straps under the corridor lie exactly on the
lanes' corridor straps. pdngen then keeps only their part in the spine, and
the tracks that the stream and result nets take down to the spine stay free.
That ties the spine's stacks under the corridor to the lanes' corridor
straps, and is why those are wide. The plan gave a 15 µm strap a stack across
its whole width (36 cuts a layer and 17 TopVia1 cuts, 2.5 Ω) and a 6 µm one
14 cuts a layer (6.4 Ω). Full-width stacks took too many Metal2 and Metal4
tracks (see Trials), so the top was built, as the lane is, with seven columns
under every strap: seven cuts on each of Via1 to Via4 and seven TopVia1 cuts
under a 15 µm strap (12.0 Ω), six TopVia1 cuts under a 6 µm one (12.1 Ω).
There is one such stack every 75.6 µm on each rail under the corridor and
one every 45.36 µm outside it. The hottest window of r34's placement (7.5 mA
in 50 x 50 µm) holds about 4.4 stacks on each rail under the corridor,
2.7 Ω in parallel or about 20 mV, before the drop along up to 30 µm of rail
to a cell between two straps. In r37 the drop from TopMetal1 to the worst
cell's pin in shift was 14.2 mV on VDD and 15.5 mV on VSS (r37 IR reports,
Where the shift drop lies).

.. list-table:: Grid by layer
   :header-rows: 1

   * - layer
     - lane
     - top
   * - TopMetal2
     - none
     - 30 µm straps every 48.11 µm, VDD and VSS in turn, over the whole die
   * - TopMetal1
     - 67 pairs of 8 µm straps (3 µm apart) every 45.36 µm from the far
       end; over the last 942 µm at the root end, the corridor, thirteen
       15 µm pairs every 75.6 µm, the last 2 µm from the end
     - a 6 µm pair in each of the 66 gaps of a lane column's 8 µm pairs, the
       die's height; 15 µm straps on the lanes' corridor straps, in the spine
       only
   * - Metal5
     - 2 µm straps every 24 µm over the SRAMs
     - none
   * - Metal1
     - 0.44 µm rails
     - 0.44 µm rails
   * - stacks to Metal1
     - seven columns under every TopMetal1 strap
     - seven columns under every TopMetal1 strap

Routing cost
~~~~~~~~~~~~

The top routes no signal over the lanes outside the corridor, so the dense
TopMetal1 there costs no track. Metal5 over the lanes does not change. The
stacks' Metal5 landings in the spine lie on the rails' own tracks, which the
old stacks already broke every 75.6 µm.

.. list-table:: Share of the tracks that the grid takes
   :header-rows: 1

   * - layer and place
     - r34
     - as built, from r35
   * - TopMetal1, over the corridor, with the pins' clearance
     - 18%, and the top's own 3 µm pairs on 44 of the 199 pins' tracks
     - 50%; the north pins span 1,994 µm (r34: 1,141 µm) and the south
       ones 768 µm (r34: 407 µm) in r37, none on a top strap or in a gcell
       column that a strap touches
   * - TopMetal1, spine, outside the corridor
     - 18%
     - 44%
   * - TopMetal1, spine, under the corridor
     - 18%
     - 50%, on the same tracks as over the corridor
   * - Metal2 to Metal4 at the rails, lane
     - 7.3%
     - 12.1% outside the corridor, 7.3% over it
   * - Metal2 to Metal4 at the rails, spine
     - 7.3%
     - 12.1% outside the corridor, 7.3% under it, with seven via columns
       under every strap (the plan's full-width stacks: 25% and 39%)
   * - lane pins on the south edge
     - 1,740 µm from the root end
     - 1,795.2 µm (r37)

TopMetal1 covers 62% of the lanes outside the corridor and TopMetal2 62% of
the die (r34: 17%), both within the 70% limit.

Trials
~~~~~~

The grid was tried on r34's placed databases: ``scripts/grid_trial.sh``
removes each level's grid, runs the flow's pdn stage with the level scripts
on it and swaps the new lane abstract into the top, and ``check_ir.py`` then
runs on the copies with parasitics estimated from placement. Each step
followed ``ir_split.py``'s drop by layer at the worst cell.

.. list-table:: Trials on r34's placed databases, top's worst cell in shift, mV (VDD, VSS)
   :header-rows: 1

   * - grid
     - drop
     - what the split or a check showed next
   * - r34's grid
     - 66.52, 71.98
     - a third of the drop at the 5 µm tap, a quarter over the lane
   * - TopMetal2, TopMetal1 over the lanes and taps as in this grid, 10 µm
       corridor pairs, one 2 µm Metal4 pair in each corridor gap
     - 19.60, 20.89
     - 5 mV where VDD crosses the north lane edge beside the corridor,
       7.6 mV in a five-cut Metal4 stack under the refit engine
   * - two 3 µm Metal4 pairs in each gap, full stacks to TopMetal2
     - 16.60, 17.90
     - the stacks' 3 x 30 µm Metal5 landings would wall off the spine's
       Metal5 under every TopMetal2 strap
   * - as before with a 10 µm pair in the channel
     - 15.77, 17.36
     - not taken, since it takes the channel's pin tracks for 0.8 mV
   * - four rows of cuts from Metal4 to TopMetal2
     - 17.39, 18.67
     - the stacks' TopMetal1 landings stand on the tracks of 73 of the 145
       stream pins and 25 of the 54 result pins, 4 µm inside the spine,
       where those nets leave TopMetal1
   * - no Metal4
     - 21.62, 24.38
     - the stacks under the corridor
   * - 15 µm corridor pairs, no Metal4 (this grid)
     - 18.48, 19.71
     -

Earlier steps ran on a placement of r34's top netlist made for them before
r34's own was ready, and are not listed.

.. list-table:: This grid against r34's, on r34's databases
   :header-rows: 1

   * - level
     - workload
     - power (mW)
     - r34's grid, VDD and VSS (mV)
     - this grid, VDD and VSS (mV)
   * - lane, placed
     - shift
     - 119.70
     - 5.09, 4.99
     - 4.19, 3.87
   * - lane, placed
     - functional, estimate
     - 46.33
     - 1.22, 1.45
     - 0.77, 0.95
   * - top's own cells, placed
     - shift
     - 710 with the lanes
     - 66.52, 71.98 (6.93%, 7.50%)
     - 18.48, 19.71 (1.93%, 2.05%)
   * - top's own cells, placed
     - functional, estimate
     - 203 to 205 with the lanes
     - 10.30, 10.76
     - 2.56, 2.51
   * - top at the lanes' terminals, placed
     - shift
     -
     - 27.3 to 28.0
     - 4.1 to 4.6
   * - lane, final database with its parasitics
     - shift
     - 137.72
     - 4.50, 5.00
     - 3.72, 3.89
   * - lane, final database with its parasitics
     - sign-off workload
     - 32.82
     - 1.14, 0.81
     - 0.64, 0.80

The percentages are check_ir.py's, the drop at 1.25 times the power against
1.20 V. On the trial the worst VDD cell, at (4,168, 1,115) µm under the
corridor, sees TopMetal2 at 1.4 mV on the north edge above it, 4.1 mV on the
spine's north edge, 9.0 mV just inside the spine and 9.2 mV above the cell,
and 18.5 mV at its pin. The 5 mV at the lane edge arise because VDD's strap
across the spine lies on the south edge, so beside the corridor VDD crosses
the north edge only through the top's pairs outside it. The 9 mV below are
the corridor stacks and 30 µm of rail. The lane at its terminals (4.6 mV) plus its own final drop (3.9 mV)
is within both shares. The top's own cells are not: 18.5 and 19.7 mV against
12 mV, in the spine's middle under the corridor. The remedies are less shift
current there (the engine's arithmetic spread over more of its fence, or its
operand registers held in shift, an RTL change after freeze) or more stacks
under the corridor, through Metal4 stacks that stop short of the lane edges,
which pdngen cannot do by itself. Neither was tried. The maps of this trial,
``runs/pelmo_rcc_ir_trial_shift_vdd.png`` and the three beside it, are drawn by
``scripts/ir_map.py`` from check_ir.py's voltage tables of the top's cells
(red at the worst drop of each map).

The trial leaves out the following. The top's analysis takes each lane as
one supply terminal joined to the middle of every TopMetal1 pin by 1 mΩ, so
it draws the lane's current there and lets the lane's pins share current
east to west for nothing (seen in the grid netlist that ``write_pg_spice``
writes); the figures at the lanes' terminals are therefore optimistic. The
parasitics are placement estimates, the top has no clock tree yet, the
functional figures are vectorless, and neither level was routed with this
grid, so its cost in tracks is an estimate.

The cost in tracks turned out to be the stacks under the top's straps. Across
a strap's whole width they took Metal2 from 387,044 to 298,866 global-route
resources and Metal4 from 933,050 to 731,229 in a trial on r34's tree
database, and the spine's overflow rose about sixfold. The top now uses
seven columns a strap, as the lane does. Built in r35, the grid gave 2.35% on
VDD and 2.40% on VSS in shift and 0.34% and 0.36% in the functional workload
(``make check-ir`` on the final databases, maps ``runs/pelmo_rcc_ir_r35_*``),
still over the limit in shift and over the top's 1.0% share. r37 gave 2.32%
and 2.39% in shift and 0.34% and 0.36% in the functional workload (r37 IR
reports).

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

That is the shortest lane. The lane's cell area makes it longer in the end
(see Outline).

Size
~~~~

The statement of work estimates 18,000 cells a lane and 13,000 in the top,
about 85,000 in all, and our first plan turned that into about 450,000 µm² of
final cell area a lane. Synthesis of the whole function needs about 2.7 times
as many cells. The plan therefore takes its sizes from the flow's synthesis
and from the routed runs. Nothing has been added to reach a size, and nothing
taken out to meet one.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area at synthesis
     - final cell area
   * - lane
     - 48,423
     - 5,939
     - 696,579 µm²
     - 999,333 µm²
   * - top
     - 37,153
     - 4,968
     - 529,941 µm²
     - 871,255 µm²
   * - block, four lanes and the top
     - 230,845
     - 28,724
     - 3,316,257 µm²
     - 4,868,587 µm²

All figures are r37's. Cells and area at synthesis are counted as the
floorplan counts them, without the buffers that ABC inserts (the floorplan
removes them) and without the SRAMs (1,056,448 µm² a lane). The final cell
area is that of the routed databases, as the outline and hold-area checks
count it. From synthesis to the routed lane the cells grow by 43%, with the
scan flops, the clock tree, hold cells and repair.

The flops are close to the plan (5,939 a lane against at most 5,600 planned),
and the per-tile-column state holds the 1,960 flops that we estimated. The
difference is the arithmetic, some 42,500 other cells a lane against the
12,400 planned. The table below shows where it goes. The interpolator (the
fifteen products of a node channel and a vertex weight, their sums and the
spot transmittance) takes 21% of the lane's area, the blur 17.5%, the two
tile-column arrays 18% and the two simplex locators (pixel path and refit
sampler) 8%. In the top the refit engine takes 53% and the seam exchange's
registers 17%.

Outline
~~~~~~~

The lane's utilization is its final standard-cell area (after scan, clock
tree, hold and repair, without fill) over its core area less the SRAM
footprints, held at 52%. The height comes from the 4:1 outline with a spine
of 540 µm in the lane's settings, since two lanes and the channel must be
four times as wide as two lanes and the spine are high. The spine is that
high because the top's cells and every lane net meet in its middle.

The lane's floorplan cannot wait for the routed area, so it estimates the
final area from synthesis: the cells, the growth of each flop into its scan
flop, and 25.5% for the tree, hold cells and repair. It then solves for the
lane length L and height H with 2 L + 40 = 4 (2 H + 540) and L x H equal to
the core, and rounds L up to the site and H up to whole row pairs. The top's
floorplan makes the die from the lane, two lanes and the channel limit wide
on the site grid and a quarter of that high in row pairs. With r37's figures
(the same as r27's):

.. code-block:: text

   cells at synthesis  48,423 cells, ABC's buffers removed         =   696,579 µm²
   scan flops          5,939 flops into their scan flops           =    86,206 µm²
   final estimate      (696,579 + 86,206) x 1.255                  =   982,395 µm²
   SRAM footprints     3 x 685.49 x 385.37 + 784.48 x 336.46       = 1,056,448 µm²
   core                982,395 / 0.52 + 1,056,448                  = 2,945,669 µm²
   lane length         outline equation 4,003.27, up to 0.48       =  4,003.68 µm
   lane height         2,945,669 / 4,003.68 = 735.74, up to 7.56   =    740.88 µm
   die width           2 x 4,003.68 + 40 = 8,047.36, down to 0.48  =  8,047.20 µm
   channel             8,047.20 - 2 x 4,003.68                     =     39.84 µm
   die height          8,047.20 / 4 = 2,011.80, nearest 7.56       =  2,010.96 µm
   spine               2,010.96 - 2 x 740.88                       =    529.20 µm

The lane is thus stretched well beyond its SRAM row, and the extra length is
logic rows beyond the line buffer. The roundings, mostly that of the lane
height to whole row pairs (5.14 µm a lane), take 10.8 µm from the 540 µm
spine. The die is 8,047.20 x 2,010.96 µm (16.18 mm², ratio 4.002). The
routed lane of r37 holds 999,333 µm² of cells, 52.33% of its core less the
SRAMs (``make check-outline``), where the estimate gave 51.4%. The flow notes
give the floorplan's own steps.

Cells by module
~~~~~~~~~~~~~~~

The tables count each RTL module's own cells, summed over its instances,
without the cells of the modules below it. They are generated by
``scripts/area_by_unit.py`` (which writes them to
``build/area/area_by_unit.rst``) from the RTL and synthesis script of commit
1d499aa, whose RTL is that of the freeze (d194291). The script runs the flow's
synthesis script twice, once as it is and once with the hierarchy kept, and
counts cells as the floorplan does. Kept apart, the modules cannot share or
simplify logic across their boundaries, so the sum comes out 10% higher in
cells and 4% (lane) or 6% (top) higher in area than the flow's flattened
synthesis, which the last row gives. The shares apply to the flow's totals.

.. list-table:: rcc_lane
   :header-rows: 1

   * - module
     - instances
     - cells
     - flops
     - area (µm²)
     - share
   * - ``rcc_interpolator``
     - ``u_interpolator``
     - 14,547
     - 341
     - 154,549
     - 21.3%
   * - ``rcc_tile_array``
     - ``u_compare.u_flatness.u_state``, ``u_compare.u_statistics.u_state``
     - 6,286
     - 1,960
     - 131,923
     - 18.2%
   * - ``rcc_blur``
     - ``u_blur``
     - 9,919
     - 881
     - 126,779
     - 17.5%
   * - ``rcc_simplex_locator``
     - ``u_compare.u_sampler.u_locator``, ``u_locator``
     - 4,166
     - 474
     - 56,740
     - 7.8%
   * - ``rcc_table_port``
     - ``u_table_port``
     - 3,595
     - 408
     - 48,305
     - 6.7%
   * - ``rcc_lab_converter``
     - ``u_compare.u_lab``
     - 4,115
     - 181
     - 45,453
     - 6.3%
   * - ``rcc_lane``
     - own logic of the level
     - 1,996
     - 477
     - 34,973
     - 4.8%
   * - ``rcc_blur_fifo``
     - ``u_blur_fifo``
     - 1,485
     - 305
     - 25,770
     - 3.6%
   * - ``rcc_delta_e``
     - ``u_compare.u_delta_e``
     - 1,840
     - 143
     - 22,544
     - 3.1%
   * - ``rcc_refit_candidates``
     - ``u_compare.u_candidates``
     - 1,139
     - 177
     - 17,173
     - 2.4%
   * - ``rcc_compare``
     - ``u_compare``
     - 1,152
     - 182
     - 16,956
     - 2.3%
   * - ``rcc_skid_buffer``
     - ``u_compare.u_camera_buffer``, ``u_compare.u_result_buffer``, ``u_ref_skid``
     - 1,094
     - 169
     - 15,881
     - 2.2%
   * - ``rcc_tile_position``
     - ``u_compare.u_flatness.u_position``, ``u_compare.u_join_position``, ``u_compare.u_statistics.u_position``
     - 855
     - 75
     - 10,195
     - 1.4%
   * - ``rcc_tile_flatness``
     - ``u_compare.u_flatness``
     - 397
     - 75
     - 6,113
     - 0.8%
   * - ``rcc_tile_statistics``
     - ``u_compare.u_statistics``
     - 318
     - 40
     - 4,269
     - 0.6%
   * - ``rcc_refit_sampler``
     - ``u_compare.u_sampler``
     - 213
     - 66
     - 4,204
     - 0.6%
   * - ``rcc_clock_gate``
     - 102 instances
     - 102
     - 0
     - 3,146
     - 0.4%
   * - ``rcc_sram_2p``
     - ``u_bank0``, ``u_bank1``, ``u_bank2``
     - 39
     - 0
     - 337
     - 0.0%
   * - ``rcc_sram_1p``
     - ``u_line_buffer``
     - 8
     - 0
     - 76
     - 0.0%
   * - sum, hierarchy kept
     -
     - 53,266
     - 5,954
     - 725,386
     - 100%
   * - flow's synthesis, flattened
     -
     - 48,423
     - 5,939
     - 696,579
     - 96.0%

.. list-table:: pelmo_rcc
   :header-rows: 1

   * - module
     - instances
     - cells
     - flops
     - area (µm²)
     - share
   * - ``rcc_refit_engine``
     - ``u_refit``
     - 26,109
     - 1,608
     - 303,154
     - 53.2%
   * - ``rcc_seam_router``
     - ``u_seam_router``
     - 4,369
     - 1,456
     - 97,448
     - 17.1%
   * - ``rcc_skid_buffer``
     - 14 instances
     - 5,062
     - 782
     - 73,441
     - 12.9%
   * - ``rcc_beat_pairing``
     - ``u_distributor.u_cam_pairing``, ``u_distributor.u_ref_pairing``
     - 2,616
     - 576
     - 45,117
     - 7.9%
   * - ``rcc_register_file``
     - ``u_register_file``
     - 1,509
     - 259
     - 23,560
     - 4.1%
   * - ``rcc_stream_distributor``
     - ``u_distributor``
     - 658
     - 104
     - 9,916
     - 1.7%
   * - ``rcc_ahb_slave``
     - ``u_ahb_slave``
     - 419
     - 121
     - 9,168
     - 1.6%
   * - ``rcc_summary_merger``
     - ``u_summary_merger``
     - 374
     - 45
     - 5,343
     - 0.9%
   * - ``rcc_sync``
     - 6 instances
     - 13
     - 13
     - 637
     - 0.1%
   * - ``rcc_result_merger``
     - ``u_result_merger``
     - 33
     - 1
     - 488
     - 0.1%
   * - ``rcc_shift_stagger``
     - ``u_stagger``
     - 28
     - 0
     - 457
     - 0.1%
   * - ``rcc_pixel_reset``
     - ``u_pixel_reset``
     - 18
     - 5
     - 343
     - 0.1%
   * - ``rcc_clock_mux``
     - 10 instances
     - 10
     - 0
     - 200
     - 0.0%
   * - ``rcc_fabric_reset``
     - ``u_fabric_reset``
     - 5
     - 0
     - 47
     - 0.0%
   * - ``pelmo_rcc``
     - own logic of the level
     - 1
     - 0
     - 7
     - 0.0%
   * - sum, hierarchy kept
     -
     - 41,224
     - 4,970
     - 569,326
     - 100%
   * - flow's synthesis, flattened
     -
     - 37,421
     - 4,966
     - 537,001
     - 94.3%

Stream pins
~~~~~~~~~~~

The reference and camera ports are 144 signals, and ``clk_pixel`` makes 145.
Each needs a vertical TopMetal1 track from the north edge to the spine. The
top's TopMetal1 tracks are 3.28 µm apart (1.64 µm wires at 1.64 µm spacing),
and a pin takes every other track, because the global router gives a 7.2 µm
gcell only two of them. The stream pins therefore need about 950 µm of edge
(145 x 6.56 µm), plus the lanes' TopMetal1 straps that fall in between and the
gcell columns that those straps touch, which no pin may use. The results and
summaries are 54 signals, about 354 µm on the south edge before the straps.
As built the north pins span 1,994 µm and the south pins 768 µm (r37).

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
is why the capture flop stands at the pin edge with no logic in between. In
r37's lane sign-off (func, slow corner) all 252 capture flops behind the SRAM
outputs meet setup, the closest by 0.10 ns (``tbl_rdata[73]`` from
``A_DOUT[9]`` of ``u_bank1``).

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
   area            662 x 16.3 = 10,800 µm², 1.1% of the lane's 999,333 µm² (estimate)

The hold buffers of a level must stay under 10% of its cell area, so this
leaves about 8.9% for the rest. In r37 the lane's hold cells took 1.01% of
its cell area in all (597 cells, 9,740 µm², ``make check-hold-area``). In the
lane's sign-off of r37 the 331 SRAM inputs meet hold at slow (the closest by
0.24 ns), and at fast all but one: ``A_ADDR[6]`` of ``u_bank1`` misses by
0.021 ns.

Refit latency
~~~~~~~~~~~~~

The statement of work asks that a sample reaching the top has its five nodes
rewritten in all four tables within 10 cycles. The design misses this by up
to 3 cycles at a ``CYCLES_PER_PIXEL`` of 2 and up to 6 at 3.

A sample passes three registers in the top before the table write starts.
The lane's input register in the spine takes it at edge 0, the pending
register at edge 1, and the sample register at the first sample grid edge
from edge 2 on. The first register cuts the wire from the lane's pins, and
the second keeps the round-robin choice out of the cycle that splits each
node into bank and address. The grid edge comes every 4 cycles (6 at a
``CYCLES_PER_PIXEL`` of 3). From the sample register the nodes are written
in all four tables 8 edges later (9 at 3), and the in-flight compare and
select take the single cycle at edge 4 of that count.

For a lone sample, with no other lane and no table access waiting, the nodes
therefore land 10 to 13 cycles after the top takes the sample at a
``CYCLES_PER_PIXEL`` of 2, and 11 to 16 cycles at 3, depending on the grid
phase. Another lane's sample or a table access ahead of it adds grid periods.
No data is wrong on the longer path, because the in-flight store gives every
later sample the newest value of each node. A table access loads
the sample register at the earliest on the second edge after
``table_request`` rises, because its node is located and registered at the
first.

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

The line is built with seven delay cells a step, about 0.57 ns each at slow
where each cell drives the next. In r37 ``make check-stagger`` measured the
closest groups 3.296 ns apart at slow (lanes 2 and 3) and 1.246 ns at fast,
and a span of 17.48 ns at slow and 7.82 ns at fast, which leaves 2.52 ns
before the next edge at slow.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times the heavier of the sustained workload
and random-fill shift. Static drop scales with current, so at the measured
workload the limit is 2 / 1.25 = 1.6%. The drops of the two levels add, and
we share the 1.6% as 0.6% inside a lane and 1.0% in the top.

In r37, at the workload's own power, the lane's worst drop in shift is
4.55 mV (0.38%) and the top's 22.30 mV on VDD and 22.94 mV on VSS (1.86% and
1.91%), so the lane keeps its share and the top does not. check_ir.py's
figures at 1.25 times are 2.32% and 2.39% against 2% (r37 IR reports). The
functional workload takes 0.34% and 0.36% at 1.25 times.

Throughput
~~~~~~~~~~

.. code-block:: text

   planned    4 pixels per 2 cycles   1,000 pixels in 500 cycles
   limit      4 pixels per 3 cycles   1,000 pixels in 750 cycles

The sustained workload reports ``FIGURE cycles_per_kpixel N`` (cycles of
``clk_pixel`` per 1,000 pixels in steady state, rounded up). At 500 a
4,000-pixel line takes 2,000 cycles, which is 50 kHz. The refit throughput
run reports the same figure over four rows that hold refit samples, and fails
unless both streams take exactly ``CYCLES_PER_PIXEL`` cycles per two beats.

The design is built, signed off and laid out at a ``CYCLES_PER_PIXEL`` of 2
only. The RTL also holds the timing of 3 (slots, refit grid and write age),
and ``make -f tests/tests.mk bench-cycles3`` runs every testbench run of both
levels on a copy of ``rcc_pkg.sv`` with the value set to 3. There the
workload gives 750 cycles per 1,000 pixels, exactly the limit. The sign-off
bench cannot take that copy, because the value is a package constant and not a
parameter, so the 3-cycle runs stand outside sign-off, and nothing of the
flow, the netlist simulation or the mutation draw has been run at 3.

Flops and chains
~~~~~~~~~~~~~~~~

Two chains of at most 3,000 flops allow 6,000 flops in a lane. We planned at
most 5,600, and synthesis gives 5,939, stitched as chains of 2,969 and 2,970,
which leaves 61 for changes (r37). The largest array is the per-tile-column
state, for at most 40 tile columns. Each holds the maximum (8 bits), the flagged
count (8), the flatness reference CMYK (32) and the flat flag (1), 49 bits, or
1,960 flops, as synthesis confirms. The camera sums are kept only in the two
candidate entries and not per tile column, which is what holds this array
near 2,000 flops. The top's 4,968 flops make two chains of 2,484 (r37).

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - item
     - budget
     - basis
   * - lane outline
     - 4,003.68 x 740.88 µm, 52.33% in r37
     - synthesis estimate, 52%, 4:1
   * - die
     - 8,047.20 x 2,010.96 µm, spine 529.20 µm, channel 39.84 µm
     - derived from the lane
   * - lane cells
     - 48,423 cells, 696,579 µm² at synthesis, 999,333 µm² final
     - r37
   * - top cells
     - 37,153 cells, 529,941 µm² at synthesis, 871,255 µm² final
     - r37
   * - lane flops
     - 5,939, in chains of 2,969 and 2,970
     - synthesis, two chains of 3,000
   * - SRAM read slack
     - 1.60 ns for wire and setup, 0.10 ns left in r37
     - kit Liberty, r37 sign-off
   * - SRAM input hold cells
     - at most 1.1% of lane area (all hold cells 1.01% in r37)
     - estimate
   * - hold buffers
     - under 10% of each level's cell area
     - requirement
   * - refit
     - 8 cycles of 10, select in one cycle
     - lane contract
   * - shift stagger
     - 4 ns at slow, about 1.8 ns at fast (closest groups in r37: 3.30 ns
       and 1.25 ns)
     - kit Liberty
   * - IR drop
     - 0.6% lane, 1.0% top at the measured workload (r37 in shift: lane
       0.38%, top 1.86% and 1.91%)
     - derived; the top misses its share in shift
   * - throughput
     - 500 cycles per 1,000 pixels, at most 750
     - requirement
