Design review
=============

The architecture plan was reviewed before any design work in independent
passes that had no part in writing it and worked from the statement of work
and the plan alone. Their findings are R1 to R12 of the design review notes. A later
review of the plan found cases A to D. Case E was found after RTL freeze,
while the specification was set against the netlist, and led to an RTL
change after freeze. Each fault below was shown with a
concrete failing case, and the plan was changed as stated. No fix eased a
requirement.

The table names no people. Later work that changes the architecture gets the
same review, and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 29 21

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sample A enters at cycle 0, reads at 2 and writes at 8. A sample from
       another lane that enters at 6 reads at 8, so five reads and five
       writes meet on the six ports of macros that have no collision
       handling.
     - high
     - Samples enter on a fixed grid tied to the slot counters (every fourth
       cycle), and refit reads and writes own separate slots. A lane
       assertion flags a refit read and write in one interval.
     - refit pipeline model (``make model``), the table port's slot and
       port assertions in the lane, ``+test=refit_lanes``
   * - R2
     - A solid spot patch on bare stock (CMYK 0, spot 255) is flat and free
       of defects. Its sample pulls node 0 (paper) toward the spot colour,
       and every later paper pixel is flagged.
     - high
     - Samples come only from tiles with spot 0 throughout.
     - ``+test=refit_spot``
   * - R3
     - An edge between columns 999 and 1000 is blurred by the optics but
       replicated by the lanes, giving Delta-E of about 10 and 36 on the two
       seam columns of every line, at all three seams.
     - high
     - Strips 1 and 3 travel right to left on every stream. The lanes
       exchange their seam columns through the top, and only the outer image
       edges replicate.
     - ``+test=seams``
   * - R4
     - A sample on node ``n`` selects at cycle 4, an AHB write of ``n`` lands
       at 6 and is answered OKAY, and the sample's write at 8 overwrites the
       host's value.
     - high
     - AHB table writes enter the sample register as forced-value entries on
       the same grid, so the tables have one ordered write path. The write
       is answered only after it has landed.
     - refit message model, ``+test=refit_race``
   * - R5
     - The pixel reset asserts just before a broadcast reaches the lane port
       registers, some lanes take the write and some do not, and the copies
       never agree again. A one-sided reset can also clear a crossing's held
       data while the other side still sees the request.
     - high
     - Registers sampled by another lane or domain have no asynchronous
       clear (extended to the whole pixel domain by case B). The interface
       specification states the outcome of each one-sided reset.
     - ``+test=resets`` (two seeds), ``+test=refit_reset``, refit message
       model
   * - R6
     - With ``ref_valid`` low after the last reference row, the last camera
       row waits for a row below that never comes. A host that waits for the
       last summaries before it starts the next frame deadlocks.
     - medium
     - The lanes run a closing pass at the frame's last row with the row
       below replicated.
     - ``+test=frames``
   * - R7
     - The optics mix about 3% of the neighbours into a flat paper tile's
       edge ring, so its mean reads about 27 codes low and node 0 settles
       about Delta-E 1 too dark.
     - medium
     - The camera mean is taken inside the tile, over 16 pixels of its row
       ``TILE.HEIGHT - 2``, away from the ring.
     - ``+test=refit_converge``
   * - R8
     - About 110 bits per tile column for 32 tile columns is some 3,500
       flops, and a lane of about 6,000 flops overfills its two 3,000-flop
       chains.
     - medium
     - The lane is budgeted at 5,600 flops. Camera sums are kept only in the
       two candidate entries, which leaves about 49 bits per tile column.
     - synthesis of ``rcc_lane`` (flop and cell counts), the chains that the
       flow stitches, ``make check-scan``, chain count and limit in the
       floorplan check in CI
   * - R9
     - The SRAM row fixes the die, so every 10% of extra lane area takes
       about 60 µm from the spine and the top's 13,000 cells no longer fit.
     - medium
     - Lane area is defined as final area (scan, tree, hold, repair) and
       budgeted at about 450,000 µm². If it is exceeded, the die grows at
       4:1 and utilization holds.
     - ``make check-outline`` (lane utilization, 4:1 outline), the lane's
       projected utilization in the floorplan check in CI
   * - R10
     - Delay cells are about 2.2 times faster at the fast corner, so 3.5 ns
       steps shrink to 1.6 ns. A 3 ns step at fast would span 27 ns at slow,
       more than the 20 ns period.
     - medium
     - None possible in a single delay line. The requirement is read at its
       stated slow corner with 4 ns steps, and the fast separation (about
       1.8 ns) is reported and named in the integration notes.
     - ``make check-stagger`` (each group's clock arrival at both corners),
       ``make shift-reports``
   * - R11
     - The stream pins lie over the channel and the lanes, so the nearest top
       cell is in the spine about 660 µm away, and the stream signals do not
       fit the 40 µm channel.
     - low
     - The camera register sits in the spine. The stream pins are spread over
       lanes 0 and 2 and routed on TopMetal1.
     - overflow of the first global route, sign-off's routing item; the
       floorplan check has the top's pin sides, but CI runs it on the lane
       only
   * - R12
     - At realistic slews the SRAM address and data hold is about 1.0 ns at
       slow and 0.3 to 0.4 ns at fast, not 0.85 ns.
     - low
     - Figures corrected from the kit Liberty. One or two delay cells per
       SRAM input, at most about 2.4% of the lane.
     - the lane sign-off's hold timing at the SRAM input pins at both
       corners, ``make check-hold-area``
   * - A
     - Tile A (flat cyan) lies directly above tile B (flat magenta). The
       reference, a line ahead, overwrites the tile column's flatness
       reference with magenta before the camera finishes A, and the sample
       pairs A's camera mean with B's CMYK.
     - high
     - Each lane holds two candidate entries. An entry takes the tile's CMYK
       and flat flag when the reference passes the tile's last pixel, and the
       sample is formed from that entry.
     - ``+test=refit_converge`` (cyan tile above magenta tile)
   * - B
     - With an asynchronous pixel reset, the slot counters and address
       registers of some lanes clear while a refit write is at their SRAM
       inputs, and the tables are corrupted.
     - high
     - The pixel reset is synchronized for assertion and release, and every
       pixel-domain register resets synchronously, so all four lanes stop on
       one edge.
     - ``+test=resets`` (two seeds), ``+test=refit_reset``
   * - C
     - A reset clears a crossing's held address and data while a transfer is
       in progress, and the other side writes the wrong node or value.
     - high
     - The held address, data and command registers have no reset and load
       only when a new request starts. After a reset no request starts until
       the previous handshake has cleared on both sides. The pixel side takes
       a request that is already high at its reset release as already seen.
     - ``+test=resets`` (two seeds), ``+test=ahb``, refit message model
   * - D
     - "Next frame start" meant one moment for the reference stream and
       another for the camera stream, so a register written in between
       applied to half a frame.
     - medium
     - A frame uses the register values in place when its first reference
       beat was accepted. The lanes keep pending, reference-side and
       compare-side copies and switch them by frame marks that travel with
       the data.
     - ``+test=frames``
   * - E
     - ``rst_pixel_n`` falls next to a ``clk_fabric`` edge while the AHB
       slave is in WAIT with the acknowledge seen. The pin cleared ``clean``
       at once, so ``state`` takes IDLE from the old ``clean`` while ``ready``
       stays 0 from the new one, and ``ahb_hreadyout`` stays 0 until
       ``rst_fabric_n``. In START, ``req`` can rise while ``state`` goes to
       ERROR, and the next access is never answered.
     - high
     - ``clean`` is cleared synchronously from the pin through a two-flop
       synchronizer in ``clk_fabric``. An access answered at the first two
       edges after the fall keeps its answer, and one answered after the
       fourth ends with ERROR.
     - ``make check-ahb-split`` (failed on the old RTL at commit 0d82a90 in
       157 of 406 trials, seed 1), ``+test=resets`` (two seeds)

The testbench runs ``+test=workload`` and ``+test=backpressure`` for the
sustained throughput and for lossless back-pressure, and
``+test=refit_throughput`` for the throughput with refit samples in every tile
row. They cover no single finding. The sign-off runs the testbench at a
``CYCLES_PER_PIXEL`` of 2, the value that is built. The same runs at 3, on a
copied package, are made by ``make -f tests/tests.mk bench-cycles3`` outside
sign-off (see :doc:`verification`), and the refit pipeline model covers both
values.

Results
-------

What each test or run gave in the last run that records it. The bench items,
the lane's timing and the project's checks are from r37, the release run
(``make signoff`` from an empty ``build/`` at commit 90eaa56). The CI result
is that of a clean clone of commit c19727d (12 of 12 steps, as the README
records it), which differs from 90eaa56 only in how ``make signoff`` runs the
project's checks and in the pending list. Nothing below was run again for
this page.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - finding
     - test or run
     - result
   * - R1
     - ``make model`` (pipeline runs at 2 and 3 cycles a pixel); the table
       port's assertions; ``+test=refit_lanes``
     - model: no error (:doc:`refit_model`, Results, which names no run or
       commit, and no later run is recorded). Assertions: none failed in
       r37's bench runs of the top and the lane, where a failed assertion
       fails the run (Verilator 5.046 evaluates them without ``--assert``).
       ``refit_lanes``: pass in r37's top sign-off
   * - R2
     - ``+test=refit_spot``
     - pass in r37's top sign-off
   * - R3
     - ``+test=seams``
     - pass in r37's top sign-off
   * - R4
     - ``make model`` (message runs); ``+test=refit_race``
     - model: no error (as for R1). ``refit_race``: pass in r37's top
       sign-off
   * - R5
     - ``+test=resets`` (seeds 1 and 2), ``+test=refit_reset``, ``make
       model`` (message runs)
     - ``resets``: pass in r37 with both seeds, each answering 49 accesses
       OKAY and 56 ERROR in the sweep of the pixel reset over the
       ``clk_fabric`` phases. ``refit_reset``: pass in r37. Model: no error
       (as for R1)
   * - R6
     - ``+test=frames``
     - pass in r37's sign-offs of the top and the lane
   * - R7
     - ``+test=refit_converge``
     - pass in r37's top sign-off
   * - R8
     - synthesis, scan stitching, ``make check-scan``, floorplan check in CI
     - r37: 5,939 flops a lane at synthesis, stitched as chains of 2,969 and
       2,970; ``check-scan`` passes (every flop shifts, longest chain 2,970
       flops). The floorplan check passed in c19727d's CI, whose figures are
       not recorded
   * - R9
     - ``make check-outline``, floorplan check in CI
     - r37: pass, lane 52.33% (999,333 µm² of cells), die 8,047.20 x
       2,010.96 µm, 4:1 within 0.84 µm, spine 529.20 µm (the top's
       floorplan). The lane's projected utilization passed in c19727d's CI,
       figures not recorded
   * - R10
     - ``make check-stagger``, ``make shift-reports``
     - r37: pass, closest groups 3.296 ns apart at slow and 1.246 ns at fast,
       span 17.48 ns at slow and 7.82 ns at fast (:doc:`stagger`). The shift
       reports of r37: the top passes shift and capture at both corners; the
       lane's hold at fast misses by 0.082 ns (39 endpoints) in both modes
   * - R11
     - first global route of the top; sign-off's routing item
     - r37: overflow 2,864, 2,258 of its gcells over the lanes within 300 µm
       of the die's edge, each on a port net; routing open (817 TopMetal1
       shorts of the port nets). No check of the top's pin sides is
       recorded. r37's floorplan placed 145 pins north, 54 south and 123
       west
   * - R12
     - the lane sign-off's hold timing at the 331 SRAM inputs;
       ``make check-hold-area``
     - r37, func mode: every SRAM input meets hold at slow (the closest by
       0.236 ns); at fast 330 meet it and ``A_ADDR[6]`` of ``u_bank1``
       misses by 0.021 ns, one of the lane's 28 hold misses. Hold-buffer
       area passes: lane 1.01%, top 6.76%
   * - A
     - ``+test=refit_converge``
     - pass in r37's top sign-off
   * - B
     - ``+test=resets`` (two seeds), ``+test=refit_reset``
     - pass in r37's top sign-off
   * - C
     - ``+test=resets`` (two seeds), ``+test=ahb``, ``make model`` (message
       runs)
     - ``resets`` and ``ahb``: pass in r37's top sign-off. Model: no error
       (as for R1)
   * - D
     - ``+test=frames``
     - pass in r37's sign-offs of the top and the lane
   * - E
     - ``make check-ahb-split``; ``+test=resets`` (two seeds)
     - ``check-ahb-split`` runs in CI and not in ``make signoff``. It passed
       in c19727d's CI; the number of trials of that run is not recorded.
       On the old RTL at commit 0d82a90 it failed in 157 of 406 trials
       (seed 1). ``resets``: pass in r37's top sign-off
   * - none
     - ``+test=workload``, ``+test=backpressure``
     - pass in r37: 500 cycles per 1,000 pixels at the top and in the lane's
       run
   * - none
     - ``make -f tests/tests.mk bench-cycles3``
     - last recorded run at commit aa1ca49: 13 of 13 pass, 750 cycles per
       1,000 pixels (:doc:`verification`, Results); not part of r37
