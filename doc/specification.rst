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
     - TopMetal2 over the whole die, TopMetal1 beside and in line with the
       lanes' straps (see Power grid)

Each rail is fed by six TopMetal2 taps, three on the north edge and three on
the south edge, at about a sixth, a half and five sixths of the width.

Power grid
----------

The block takes its supply at its long edges only. Each rail has six taps on
TopMetal2, three on the north edge and three on the south edge at x 1,341,
4,024 and 6,706 µm, so every milliampere that the spine draws has crossed a
lane band of 741 µm first. TopMetal2 carries the current east and west, in
horizontal straps over the whole die. TopMetal1 carries it north and south,
in the lanes' straps and in pairs of the top's between them, and in the spine
it feeds the via stacks down to the Metal1 rails. The hard part is the middle
of the spine. The top's logic is densest there, and it lies under the
corridor where the stream and result nets run down TopMetal1 over the lanes
(1,843 µm wide on the north edge, 722 µm on the south). No power strap may
take those tracks, so over the corridor TopMetal1 stays sparse and the
current for the spine's middle comes round the corridor's sides on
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
841 mW, which is 701 mA a rail and 117 mA a tap.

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

Lane. The lane's drop sits in the stack from Metal1 to TopMetal1. Under a
strap at least 3 µm wide the stack has seven cuts on each of Via1 to Via4 on
the 0.44 µm rail and three TopVia1 cuts, 4 x 20/7 + 4/3 = 12.8 Ω. A final
lane's 115 mA over its 3,200 stacks a rail is 36 µA and 0.46 mV a stack on
average, and the 5 mV come from clusters ten times denser than the average.
Outside the corridor the lane's TopMetal1 pairs stand every 45.36 µm (six
row pairs) instead of 75.6 µm, so a stack there serves 0.6 times the rail.
The stacks keep seven columns under the wider straps to leave Metal2 to Metal4
tracks, and the lane's pins keep 1 µm from the stacks rather than from the
whole straps.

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
TopMetal2 and south on TopMetal1. Outside the corridor the lane's 8 µm pair and
the top's 6 µm pair between them give each rail 14 µm every 45.36 µm, 31% or
68 mΩ/sq north to south (r34: 7.9%, 266 mΩ/sq). Half of the spine's current
from the north, about 110 mA at the design figure, then drops about 1 mV over
a lane band if it spreads over the dense part of both north lanes (6,380 µm):
0.068 x 741/6,380 Ω x 110 mA. It does not spread evenly, since the middle
taps stand over the corridor. Over the corridor the lane has 15 µm pairs every
75.6 µm, 20% a rail, and the top has no strap there.

Spine. The spine's TopMetal1 straps under the corridor lie exactly on the
lanes' corridor straps. pdngen then keeps only their part in the spine, and
the tracks that the stream and result nets take down to the spine stay free.
That ties the spine's stacks under the corridor to the lanes' corridor
straps, and is why those are wide: a 15 µm strap has a stack of 36 cuts a
layer and 17 TopVia1 cuts, 4 x 20/36 + 4/17 = 2.5 Ω, every 75.6 µm a rail.
Outside the corridor the top's 6 µm pairs have stacks of 14 cuts a layer
(6.4 Ω) every 45.36 µm. The hottest window (7.5 mA in 50 x 50 µm) holds about
4.4 stacks on each rail under the corridor, 0.56 Ω in parallel or 4.2 mV,
before the drop along up to 30 µm of rail to a cell between two straps.

.. list-table:: Grid by layer
   :header-rows: 1

   * - layer
     - lane
     - top
   * - TopMetal2
     - none
     - 30 µm straps every 48.11 µm, VDD and VSS in turn, over the whole die
   * - TopMetal1
     - 8 µm pairs (3 µm apart) every 45.36 µm; over the last 983 µm at the
       root end, the corridor, thirteen 15 µm pairs every 75.6 µm, the last
       2 µm from the end
     - a 6 µm pair in each gap of the lanes' 8 µm pairs, the die's height;
       15 µm straps on the lanes' corridor straps, in the spine only
   * - Metal5
     - 2 µm straps every 24 µm over the SRAMs
     - none
   * - Metal1
     - 0.44 µm rails
     - 0.44 µm rails
   * - stacks to Metal1
     - seven columns under every TopMetal1 strap
     - full width under every TopMetal1 strap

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
     - this grid
   * - TopMetal1, over the corridor, with the pins' clearance
     - 18%, and the top's own 3 µm pairs on 44 of the 199 pins' tracks
     - 50%; the north pins spread over 1,843 µm (1,141 µm), the south
       ones over 722 µm (407 µm), none on a top strap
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
     - 25% outside the corridor, 39% under it
   * - lane pins on the south edge
     - 1,740 µm from the root end
     - 1,775 µm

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
     - derived; the top's shift trial misses its share (Power grid)
   * - throughput
     - 500 cycles per 1,000 pixels, at most 750
     - requirement
