Verification
============

The block is verified by one self-checking testbench (``tb/pelmo_rcc_tb.sv``)
against the bit-accurate model in ``model/rcc_model_pkg.sv``, both written
from :doc:`interface`. The testbench drives the top's ports only. It predicts
every result and summary of a frame from the table and register values in
place at the frame start, and checks the table contents by reading them back
over AHB. The lane has no testbench of its own: its sign-off runs the same
testbench, and the lane's RTL is checked in all four lane instances of the
top.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - run
     - levels
     - what it checks
   * - ``+test=workload``
     - top, lane
     - three frames streamed without gaps, throughput (``FIGURE
       cycles_per_kpixel``) and the activity for power
   * - ``+test=seams``
     - top
     - patterns across the three strip seams and the two outer edges, with
       three blur kernels
   * - ``+test=frames``
     - top, lane
     - ten frames with different settings written while the previous frame
       runs, a frame with the reference stream stopped, ``CTRL.RUN`` cleared,
       ``STATUS``, and ``THRESHOLD`` written alone near a frame start
   * - ``+test=backpressure``
     - top
     - gaps on both input streams, both output streams throttled and stopped
   * - ``+test=resets`` (seeds 1 and 2)
     - top
     - each reset alone and both together, in mid-traffic and at every cycle
       of an AHB transfer, and an access in the first cycle after the release
   * - ``+test=ahb``
     - top
     - register map, refused accesses, IDLE and BUSY, pipelined transfers,
       table read-back from every lane, and test mode with ``scan_en`` at 0
   * - ``+test=refit_lanes``, ``refit_spot``, ``refit_race``, ``refit_reset``,
       ``refit_converge``
     - top
     - refit samples from several lanes, samples whose predictions lie on
       their rounding point (``refit_lanes``, second frame), a spot patch on
       bare stock, host writes racing samples, pixel resets across
       broadcasts, and convergence
   * - ``+test=refit_throughput`` (at the top in the run of ``refit_spot``)
     - top, lane
     - three frames without gaps and with two refit samples per lane in every
       tile row, both streams at exactly two beats every ``CYCLES_PER_PIXEL``
       cycles between the frame ends (see Refit throughput)
   * - ``+test=lane_refit``
     - lane
     - refit samples of every tile column class of the flatness array,
       flagged candidates, and a frame of 520 rows cut by a pixel reset
   * - ``+test=shift_refit``, run after ``ahb`` as ``+test=ahb,shift_refit``
     - top
     - three test sessions, each entered at a random camera beat from 4,000
       to 5,500 of a refit frame (``TILE`` 25 x 3, ``FRAME_HEIGHT`` 6,
       ``CTRL`` 0x13) and left through both resets: each cut sample is in all
       four tables or in none, every register reads its reset value, and a
       refit frame afterwards matches the model

A run may name several tests separated by commas, which run in turn. The
sign-off takes at most twelve runs, so ``shift_refit`` shares the run of
``ahb``.

A run can name several tests, separated by commas, which then run in turn.
The sign-off takes at most twelve runs, so ``refit_throughput`` runs after
``refit_spot`` as ``+test=refit_spot,refit_throughput``.

Every run prints the spread of the predicted ``dE4`` of each frame, so that a
frame whose results all saturate, and therefore check little, can be seen in
its log.

Assertions
----------

The RTL checks its own invariants with assertions, which Verilator evaluates
in every run, and a failed assertion fails the run. They count from the first
whole reset, and each one passes while ``test_mode`` is 1, because shift and
capture leave every flop arbitrary. In the RTL the logic runs on in shift
with its clock gates held open. The test session of :doc:`integration` leaves
test mode with both resets low, so the checks resume when that reset ends.

``shift_refit`` follows that session as written: the functional clocks stop
low, ``test_mode`` and then ``scan_en`` rise 20 ns apart, and ``clk_shift``
runs for 500 to 800 cycles while ``scan_in`` and every other input but the
resets take random values. With ``rcc_tile_statistics`` from
``tests/cases/shift_refit``, whose assertions ignore ``test_mode``, both
``shift_refit`` and ``ahb,shift_refit`` stop on its ``!step_previous``
assertion for each of seeds 1 to 16. One session alone finds it in about
three runs of four, since the logic in shift often stalls before it breaks an
invariant, so the test runs three.

Synthesis drops the assertions, but it builds the flops and guards around them
before it purges them, and a change there renames and reorders the netlist.
The ``test_mode`` term therefore sits inside each assertion.

A register write to the lanes is sent only for the registers that it
changes, and a lane holds its pending copy until a frame takes it. The
testbench therefore writes the settings of each frame starting one register
further on at every call, so that each register is sometimes the last one
written before a frame and sometimes followed by the others.

Results
-------

The figures below are from a bench run of commit 70064e6 (``signoff run
--only design,bench -j 3`` on each level), from the coverage and mutation runs
of the same commit (``--only coverage -j 3`` and ``--only mutants -j 3``), and
from ``make -f tests/tests.mk bench-cycles3`` at commit aa1ca49, whose
testbench is that of 70064e6.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - top (``pelmo_rcc``)
     - lane (``rcc_lane``)
   * - bench
     - PASS, 17 of 17 items, 12 runs in 44 s
     - PASS, 6 of 6 items, 3 runs in 18 s
   * - coverage (limit 90% of lines and of branches)
     - PASS, 100% of 1,694 lines, 99.6% of 699 branches
     - PASS, 100% of 1,103 lines, 99.5% of 442 branches
   * - mutants (limits 85% of 30, control 70% of 20)
     - PASS, 26 of 30 (86.7%), control 19 of 20 (95%)
     - PASS, 28 of 30 (93.3%), control 18 of 20 (90%)
   * - survivors
     - 6, 13, 17, 21, control 111
     - 7, 27, control 105 and 110
   * - throughput at ``CYCLES_PER_PIXEL`` 2
     - 500 cycles per 1,000 pixels
     - 500
   * - runs at ``CYCLES_PER_PIXEL`` 3
     - 13 of 13 pass in 19 s, workload 750 cycles per 1,000 pixels
     - (included on the left)

Three branches are not reached: the ``else`` of ``if (smp_ready)`` in the
refit sampler (a sample that has to wait, see mutant 17 below), a register
write that reaches the default case of the register file's decode without
being a ``SPOT`` register (the AHB slave refuses writes to the read-only and
unmapped words first), and the out-of-range index of the tile array.

Netlist simulation was not run for these changes. The testbench changes touch
no RTL, and r33's netlist runs are of the earlier testbench.

Refit rounding points
---------------------

Each refit multiplier builds its product from one partial-product row per
weight bit (specification, Refit arithmetic). A lost or extra partial product
moves the product by a power of two, but the prediction keeps only bits 8 to
17 of ``128 + w_0 * N_0 + ... + w_4 * N_4``. A product that is 2 low
therefore changes the prediction only when that sum lies less than 2 above a
multiple of 256, and the error then has to cross a rounding step of the node
update before a node read back differs. The mutation run after the carry-save
change left such a fault alive, because no sample of the refit runs in the
testbench landed there: the partial product of weight bit 1 and factor bit 0
in the multiplier of vertex 4, channel 0 (bits 9 to 0 of a node), stuck at 0.

The second frame of ``+test=refit_lanes`` puts every channel of every
sample on its rounding point. The five nodes of a sample are loaded with
1,023 in every channel, except that one vertex of non-zero weight per channel
gets the value that makes the sum an exact multiple of 256, so any product
that comes out low lowers the prediction by one code. The mean of each
channel is then chosen as far from the prediction as possible (below it in
even samples, above it in odd ones) with an odd error, under one condition:
at a shift of 0 the sample must leave a different node behind if its error is
one code larger, and also if it is one code smaller. The model checks this
before the frame runs, so a prediction off by one code always shows in the
table that is read back.

Inks are drawn at random, skipping any that share a node with an earlier
sample or with the filler, until every weight bit 0 to 7 of every vertex has
been 1 together with every bit of the node in every channel, in a sample on
its rounding point (1,200 pairs). Bit 8 of a weight is set only in a weight
of 256, whose sum can never lie on a rounding point. With seed 1 the frame
has 13 samples from 62 inks, two tiles per lane and tile row, 49 beats or more
apart so that their order is fixed.

The test was first run on a copy of the RTL in which that multiplier's
partial product was held at 0 by hand (the copy was not committed). It
failed with ``node 1656 holds 339d0f42, expected 339d0f41``, while the first
frame of the run still passed. On the RTL it passes.

The figures below are from the runs of commit 7b8c0c3, where the carry-save
engine and this frame are in place (``signoff run --only bench -j 3`` and
``--only mutants -j 3``, ``make coverage``, ``make -f flow/refit.mk
refit-equiv``). The run before the frame is that of commit e3d8100.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - before (e3d8100)
     - after (7b8c0c3)
   * - bench
     - PASS, 17 of 17 items
     - PASS, 17 of 17 items, 12 runs in 38 s
   * - mutants (limits 85% of 30, control 70% of 20)
     - FAIL, 25 of 30 (83.3%)
     - PASS, 26 of 30 (86.7%), control 19 of 20 (95%)
   * - survivors
     - 5, 7, 15, 19, 23, control 111
     - 7, 15, 19, 23, control 111
   * - coverage
     - PASS (sign-off's coverage item)
     - PASS in ``make coverage``, 99.4% of 1,734 lines, 98.2% of 709
       branches (constant functions counted)
   * - ``refit-equiv``
     - 3,473 equivalences proven (commit 27ee114)
     - 3,473 equivalences proven

The lane's RTL did not change. Its bench, which builds the same testbench,
passes 6 of 6 items at commit 5ab3284 (``signoff run signoff/rcc_lane.toml
--only bench -j 3``). Netlist simulation was not run.

Refit throughput
----------------

A lane starts a refit sample at the last result of a candidate tile, and its
sampler is then busy for a few cycles. At a ``CYCLES_PER_PIXEL`` of 2 the
compare stage has no spare cycle, so a cycle in which it waits is lost on
both input streams for good. Only a tile's last result may wait for the
sampler, and the next tile's last result comes at least 50 cycles later.

``+test=refit_throughput`` streams three frames of six rows (``TILE`` 25 by
3, ``THRESHOLD`` 255, ``CTRL.REFIT_EN`` set) with both output streams always
ready. In every lane and tile row, local tiles 0, 1 and 2 are flat. The
camera of tiles 0 and 1 is offset from the converted reference, so each lane
gives two samples per tile row, and tile 2 finds both candidate places full.
In the second frame, the camera beats of rows 1 to 4 (8,000) and the
reference beats of rows 2 to 4 (6,000, because the reference leads by a
line) must each take exactly ``beats * CYCLES_PER_PIXEL / 2`` cycles. The
testbench takes ``CYCLES_PER_PIXEL`` from the RTL package. The camera window
holds eight samples, and ``SAMPLE_COUNT`` read at its two ends must rise by
exactly that many. The three frames must give 48 samples, all counted by
``SAMPLE_COUNT``, and the table read back from every lane must match the
model. The run prints ``FIGURE cycles_per_kpixel`` for its camera window.

``make -f tests/tests.mk bench-selftest`` builds the testbench with
``tests/cases/bench/rcc_compare_sampler_stall.sv``, a compare stage in which
every result waits while the sampler is busy, in place of
``rtl/rcc_compare.sv``. The run must fail, and with throughput failures only.
The target is not part of CI, because its build takes about ten minutes at
two threads. The runs below were made at commit aaeb556 with
``tests/bench_cycles.py --run +test=refit_throughput``, and with the
selftest for the stalling stage at a ``CYCLES_PER_PIXEL`` of 2.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``CYCLES_PER_PIXEL``
     - stalling compare stage
     - ``rtl/rcc_compare.sv``
   * - 2, camera (8,000 beats)
     - FAIL, 8,008 cycles, 501 cycles per 1,000 pixels
     - PASS, 8,000 cycles, 500
   * - 2, reference (6,000 beats)
     - FAIL, 6,008 cycles
     - PASS, 6,000 cycles
   * - 3, camera and reference
     - PASS, 12,000 and 9,000 cycles, 750
     - PASS, 12,000 and 9,000 cycles, 750

At a ``CYCLES_PER_PIXEL`` of 3 the compare stage has a spare cycle per pixel,
so the stalling stage loses nothing there. Every run counted 8 samples in the
window and 48 in all. At the same commit the twelve runs of ``design.json``
pass in ``tests/bench_cycles.py`` at 2. The sign-off items, coverage,
mutation, netlist simulation, ``bench-cycles3`` and the lane's runs were not
repeated with this test.

First frames
------------

Up to commit 1d499aa the first frame of ``seams``, ``frames``,
``backpressure`` and ``resets`` had its camera made from the model's table
before the table nodes were loaded, so the camera saw black while the block
converted the press colours. Nearly every result of that frame saturated, and
a wrong blurred pixel could not show in it. The refit runs had the same fault,
with every result of their first frame at 255. The nodes are now loaded first.
The spread of the predicted ``dE4`` of frame 0 is below. The first four rows
before the change are from a run of 1d499aa's testbench with only the spread
print added, the refit rows from the bench run of 4e30cdd, and every row
after it from the bench run of 70064e6.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - run
     - before (min, median, max, at 255)
     - after (min, median, max, at 255)
   * - ``seams``
     - 244, 255, 255, 11,987 of 12,000
     - 0, 1, 71, none of 12,000
   * - ``frames``
     - 202, 255, 255, 7,663 of 8,000
     - 0, 1, 79, none of 8,000
   * - ``backpressure``
     - 228, 255, 255, 11,692 of 12,000
     - 0, 1, 77, none of 12,000
   * - ``resets``, seed 1
     - 205, 255, 255, 7,893 of 8,000
     - 0, 1, 62, none of 8,000
   * - ``refit_spot``
     - 255, 255, 255, all 24,000
     - 0, 0, 0, none of 24,000
   * - ``refit_lanes``, ``refit_race``, ``refit_reset``
     - all at 255 (67,104, 45,420 and 11,688 pixels)
     - all 0

The refit runs make their camera without scatter from the table, so their
predicted results are exactly 0, and any error in conversion or blur shows as
a non-zero ``dE4``. In ``refit_spot`` the saturated first frame had also
flagged every tile, so the spot patch gave no sample at all, and the check
that bare stock leaves the paper node alone held without a sample. It now
runs with the samples of every bare tile. The back-pressure run now puts its
60 short result stops into frame 0 as well.

Surviving mutants
-----------------

The mutation draw is the sign-off's, numbered as in its ``mutants.csv``. With
the refit multipliers in the RTL the top's survivors 6, 13, 17 and 21 below
are drawn again as 7, 15, 19 and 23, and control 111 keeps its number. At
r33, and again in the mutation runs of commit 1d499aa, the survivors were 6,
13, 17 and 21 and control 111 at the top, and 2, 7, 27 and 29 and control 105
and 110 at the lane. The lane's 29 is now caught by ``+test=frames``, which
the lane's runs did not have, because it gives a wrong flag after
``THRESHOLD`` is written alone. Mutant 2 stops the stream when lanes fall out
of step at a seam (a held low-side sum is dropped). ``frames`` caught it
until r43, see Lane 2 below. The rotated register writes did not
catch 29 in ``+test=lane_refit``. The others are below, each with the reason
why no test written from the specification can catch it at the ports. A
mutant is called equivalent here when no input that the specification allows
makes a port differ. The sign-off's own proof considers every input,
including register values and reset lengths outside the specification, and
did not replace these.

Top 6: ``u_lane0.row[8]`` inverted at the flop output
  ``row`` holds its value through a feedback path, so with its output
  inverted the stored bit flips at every cycle in which it is not loaded, and
  a read sees the true row every second cycle. The row is read only when a
  column is taken (``head_row``), and columns are taken only in slot
  ``TAKE_SLOT``, every ``CYCLES_PER_PIXEL`` cycles. The first column taken
  after a reset or after a frame's drain always carries ``ref_sof``, which
  forces ``head_row`` to 0 and stores a true value. At a
  ``CYCLES_PER_PIXEL`` of 2 every later take falls an even number of cycles
  after it and reads the true row, so the mutant is equivalent in the design
  as built. At 3 it is not: on a copy of the RTL with this inversion written
  in, the 3-cycle testbench of commit 87baa4f stops on ``workload``,
  ``seams`` and ``frames`` with the first frame's outputs missing, while the
  same copy at 2 passes all three.

Top 13: clock of tile-state entry 0 inverted (``u_lane2.u_compare.u_statistics.u_state``)
  The kit's clock gate latches its enable while its clock is low. With the
  clock inverted, the entry loads at the falling edge inside the cycle in
  which the write is set up, with the same data (it comes from flops of the
  rising edge), instead of at the next rising edge. Its only reader,
  ``state_ahead``, then takes the new value one edge earlier, in the cycle
  right after a step. Steps are at least two cycles apart (the module asserts
  ``!step_previous``), every use of ``largest``, ``flagged``, ``tile_clean``
  and ``summary`` is qualified by a step, and at the next step both hold the
  same value. During reset both load 0. The mutant is equivalent.

Top 17: ``smp_ready`` of lane 0 stuck at 1 in its sampler, and lane 110: sampler ``busy`` cleared without ``smp_ready``
  Both differ from the design only if lane 0 offers a sample while the
  refit engine's input register of that lane is full (``smp_ready`` is the
  inverse of that register's valid, from a flop). A lane starts a sample only
  at the last camera pixel of a candidate tile, and that pixel's result
  waits while an earlier sample is in the sampler, so two starts are at
  least ``TILE.WIDTH`` pixels
  apart: 50 cycles at the smallest allowed width of 25. The input register
  empties when the round-robin arbiter picks it, which takes at most four
  picks, one per grid period of 4 cycles without a table request. An AHB
  table access takes one grid period, and two table requests are at least 12
  cycles apart, because the AHB slave keeps ``req`` low for its quiet count of
  4 ``clk_fabric`` cycles and high until the acknowledge has crossed back. At
  most five accesses fall in 50 cycles, so the register empties within nine
  grid periods (36 cycles), before the lane's next sample, and the engine
  always takes a sample in its first cycle. A monitor added to a copy of the testbench (not committed)
  found no cycle with ``smp_valid`` high and ``smp_ready`` low on any lane
  over the 13 runs of commit 4e30cdd. Both mutants are equivalent.

Top 21: shift stagger tap 20 inverted
  Groups 3 and 4 (lanes 2 and 3) then shift on the inverted ``clk_shift``.
  The tap reaches a clock only while both ``scan_en`` and ``test_mode`` are
  1. In shift the ports carry the scan chains, which the flow stitches in at
  layout: the RTL has none (``scan_out`` is tied to 0), and the clock gates
  are held open, so the RTL gives no specified output in shift that a test
  could compare. It is not equivalent, since the lanes' functional outputs do
  change in shift, but no check written from the specification can see it in
  the RTL. It stays a survivor.

Top 111: ``clean`` inverted in the quiet-count hold of the AHB slave
  The quiet count is reloaded to 4 while ``req`` is high, except during a
  normal wait. With the mutant it is also reloaded during a normal wait, and
  counts down instead in the one cycle in which a pixel reset has cleared
  ``clean`` during a wait, which ends that access with ERROR. After an OKAY
  both counts are 4. After such an ERROR the mutant's count is 3 instead of
  4. The count is read only to start a new request, which also needs
  ``clean``, and ``clean`` stays 0 while ``rst_pixel_n`` is low, for at
  least 16 ``clk_pixel`` cycles (8 ``clk_fabric`` cycles). Both counts reach
  0 long before. The mutant is equivalent for every pixel reset of the
  specified length.

Lane 7: bit 4 of the blur buffer's count stuck at 0
  The buffer holds at most 9 entries: the lane's credit count starts at 9 and
  the buffer asserts that it is never pushed when full, and it pops only when
  the count is not 0. The count never reaches 16, so its bit 4 is always 0.
  The mutant is equivalent.

Lane 27: vertex 0's enable stuck at 1 in the port A hit of the table port
  Vertex 0 then reads port A of its bank in every interval. This differs
  only in intervals with no command, because every command enables vertex 0
  (a pixel read and a sample enable all five vertices, a table access vertex
  0 alone). In those intervals the write flag is 0 as well, so the extra
  access is a read of whatever address the top drives, into a capture
  register that nothing reads: the interpolator and the refit engine take the
  captures only at their fixed edges after their own reads. In test mode the
  wrapper holds every enable off. The mutant is equivalent.

Lane 105: ``stage_valid == 0`` stuck at 1 in the end of the drain
  The drain ends when all 9 credits are back. The last credit is taken when
  the closing pass's dummy column enters (it is the credit of column 999 of
  the last row), and it returns two cycles after that pixel leaves the
  buffer. The pixel is written 11 + 2 x ``CYCLES_PER_PIXEL`` cycles after the
  dummy column is taken, and ``stage_valid`` is 9 + 2 x
  ``CYCLES_PER_PIXEL`` bits long, so with every credit back the stages are
  always empty. The same monitor found no cycle of a drain with all credits
  back and a stage valid. The mutant is equivalent.

Lane 2: ``u_blur.held_lo`` stuck at 0, a survivor since r43
  Mutant 2 and ``u_compare.u_flatness.u_position.rst_n`` stuck at 0 in the
  logic of ``u_blur.sum_edge`` (26) survived r43's lane run, whose runs were
  ``workload``, ``lane_refit`` and ``frames``. The lane's list now adds
  ``refit_throughput``, ``seams`` and ``backpressure``. With it a mutants run
  at commit 2d36df7 (``signoff run signoff/rcc_lane.toml --only mutants``)
  passes and catches 26, and 2 still survives, with 7, 27, control 105 and
  110.

  The mutant is stuck only in ``held_lo``'s own next-state logic, so a hold
  still lasts its first cycle and then ends: it differs from the design only
  when the low-side seam column comes two or more cycles after the held
  blur, or the fill finds its cycle taken. A probe (a display of every cycle
  with ``held_lo`` or ``held_hi`` set, added to a copy of ``rcc_blur.sv``
  and run by ``tests/bench_cycles.py --substitute`` over the top's 12 bench
  runs at commit 7143c5d, not committed) found three holds, all in lane 1 in
  ``backpressure`` and each one cycle long, so the fill came at once. With
  the compare stage of before the stall mend
  (``tests/cases/bench/rcc_compare_sampler_stall.sv``) the same probe found
  holds in seven runs, among them one of three cycles in lane 2 in
  ``frames``, which is how ``frames`` caught 2 then. With the stall gone,
  lanes are out of step only by the result merger's one beat between lanes 0
  and 1 and lanes 2 and 3. Whether a legal input can still make a hold last
  two cycles has not been worked out, and no test catches 2.

Top 25: lane 0's ``skid_ready`` stuck at 1 in the reference pairing's push
  At the current RTL the top's draw numbers r41's survivors 7, 15, 19 and 23
  as 8, 16, 19 and 23, and adds this survivor. The pairing then pushes a
  reference beat pair while lane 0's skid buffer is full, which loses a beat.
  All four skid buffers take every push, so lane 0's is full while another
  has room only if lane 0 has taken fewer beats than that lane. No lane now
  stops taking reference beats alone:

  * A lane's compare stage holds only a tile's last result while its sampler
    is busy. The sampler is busy for five cycles after a start (the locator's
    wait, then one cycle to offer), since its ``smp_ready`` is never low when
    it offers (Top 17 above), and
    the next tile's last result comes ``TILE.WIDTH`` pixels later, at least
    50 cycles.
  * Results leave lanes 0 and 1 in one beat and lanes 2 and 3 in the next,
    so lane 0 is never behind lane 1 and never behind lanes 2 and 3.
  * The summary merger takes lanes 0 to 3 in turn, one summary each per tile,
    so lane 0's summary register empties first.
  * The seam columns have no ready.

  A probe (a display of every cycle in which lane 0's skid buffer is full
  while another's has room, and of every cycle in which the four buffers'
  readies differ at all, added to a copy of ``rcc_beat_pairing.sv`` and run
  by ``tests/bench_cycles.py --substitute`` over the top's 12 bench runs at
  commit 7143c5d, not committed) found neither. With the compare stage of
  before the stall mend (``tests/cases/bench/rcc_compare_sampler_stall.sv``)
  the same probe found lane 0 full alone in 546 cycles over seven of the 12
  runs. By this reasoning the mutant is equivalent in the design as built;
  it was not proved. It still counts in the sign-off's draw, so the run
  catches 25 of 30, below the bar of 26, and the top's mutant item stands in
  the pending list.

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` has its own bad inputs, run by ``make -f
tests/tests.mk check-floorplan-selftest`` and in CI. The cases are in
:doc:`flow` (Running it). At commit a2ab39f all 14 cases gave their expected
result in 8 seconds: the two good databases pass, and each bad one fails with
its own miss and no other, or stops with its message.
