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
     - refit pipeline model (``make model``), the lane assertion,
       ``+test=refit_lanes``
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
     - first synthesis of ``rcc_lane`` (flop and cell counts), chain lengths
       in the floorplan check script in CI
   * - R9
     - The SRAM row fixes the die, so every 10% of extra lane area takes
       about 60 µm from the spine and the top's 13,000 cells no longer fit.
     - medium
     - Lane area is defined as final area (scan, tree, hold, repair) and
       budgeted at about 450,000 µm². If it is exceeded, the die grows at
       4:1 and utilization holds.
     - floorplan check script in CI (outline ratio, lane utilization, spine
       height)
   * - R10
     - Delay cells are about 2.2 times faster at the fast corner, so 3.5 ns
       steps shrink to 1.6 ns. A 3 ns step at fast would span 27 ns at slow,
       more than the 20 ns period.
     - medium
     - None possible in a single delay line. The requirement is read at its
       stated slow corner with 4 ns steps, and the fast separation (about
       1.8 ns) is reported and named in the integration notes.
     - shift-mode timing at both corners, with each group's clock arrival
   * - R11
     - The stream pins lie over the channel and the lanes, so the nearest top
       cell is in the spine about 660 µm away, and the stream signals do not
       fit the 40 µm channel.
     - low
     - The camera register sits in the spine. The stream pins are spread over
       lanes 0 and 2 and routed on TopMetal1.
     - pin sides in the floorplan check script in CI, overflow of the first
       global route
   * - R12
     - At realistic slews the SRAM address and data hold is about 1.0 ns at
       slow and 0.3 to 0.4 ns at fast, not 0.85 ns.
     - low
     - Figures corrected from the kit Liberty. One or two delay cells per
       SRAM input, at most about 2.4% of the lane.
     - hold reports on the SRAM pins at both corners, hold-buffer area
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
sustained throughput and for lossless back-pressure. They cover no single
finding. The sign-off runs the testbench at a ``CYCLES_PER_PIXEL`` of 2, the
value that is built. The same runs at 3, on a copied package, are made by
``make -f tests/tests.mk bench-cycles3`` outside sign-off (see
:doc:`verification`), and the refit pipeline model covers both values.

Results
-------

What each named test or run gave on the design as last built (r35), and
where that is recorded. Nothing below was run again for this page.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - findings
     - test or run
     - result
   * - R1 to R7, A to E
     - the testbench items named in the table (``+test=refit_lanes``,
       ``refit_spot``, ``seams``, ``refit_race``, ``resets``,
       ``refit_reset``, ``frames``, ``refit_converge``, ``ahb``)
     - pass: 17 of 17 bench items in r35's function sign-off and in a
       clean-clone CI run of commit a0b420e
   * - R1, R4, R5, C
     - refit message and pipeline models (``make model``)
     - no error in any of the four runs (:doc:`refit_model`, Results); the
       models were not run again after r33
   * - E
     - ``make check-ahb-split``
     - pass in CI: 406 trials, none with decisions split by the fall
   * - R8, R9, R11
     - the floorplan check in CI (chains, utilization, outline, pin sides)
     - pass; r35: chains of at most 2,970 flops, lane utilization 52.33%,
       outline 4.002:1. The first global route of r35 still overflowed over
       the lanes (2,771 gcells), where the stream and result nets turn
       sideways (R11's routing, open)
   * - R10
     - ``make check-stagger`` at both corners
     - pass on r35: closest groups 3.119 ns apart at slow, span 17.47 ns;
       the groups move apart by up to 12.3 ns between the corners
       (:doc:`stagger`)
   * - R12
     - hold at the SRAM pins at both corners, hold-buffer area
     - hold-buffer area passes (lane 1.01%, top 6.76%, r35). The lane's
       hold misses 0.061 ns at fast on 28 endpoints (r35 sign-off); the five
       paths its report lists end on flops, and the SRAM pins' own slack was
       not read out

