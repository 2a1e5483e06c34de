Refit protocol models
=====================

The refit engine in ``pelmo_rcc`` takes one entry at a time into its sample
register, reads the entry's nodes from ``u_lane1`` (or, for a read-back, from
the lane named in ``TABLE_LANE``), replaces each node by the newest match in
the in-flight store, computes the LMS update and writes the new nodes to the
tables of all four lanes in one cycle. An entry is a sample from a lane, an
AHB table write (a forced value for one node) or an AHB read-back. We check
this protocol with two Murphi models before the refit RTL is written. Both are
run with rumur.

Running
-------

``make -f model/model.mk model`` generates, compiles and runs four checks. The
generated C, the verifiers and their logs go to ``/var/cache/pelmo-rcc/model``
(``BUILD``). A run fails on any error and on a run over 300 s (``LIMIT``).
Every verifier uses two threads (``THREADS``). rumur comes from the Debian
package ``rumur``.

Constants can be changed for one run without editing the models, for example
``make -f model/model.mk pipeline-cpp2 SET="STORE_DEPTH=1"``. The copy with the
new value is placed in ``BUILD``, and a name that is not a constant of the
model stops the run. ``make -f model/model.mk variants`` runs the bad variants
listed below and fails if any of them passes or fails with another message.

Message model
-------------

``model/refit_messages.m`` has the two sampling lanes, the round-robin arbiter,
the AHB master, both sides of the request/acknowledge crossing with their
synchronizers, the refit pipeline as abstract stages, the in-flight store and
the four table copies. A step is one action of one party, so the stages run
with any relative timing. A table read through the lane port is one step,
request and data together. The grid is reduced to two rules: entries move
through every stage in grid order, and at most three entries are between the
sample register and landing, as in the real pipeline when
``CYCLES_PER_PIXEL`` is 2. A host table write enters the grid as a forced entry with priority, and
only one host access is open at a time.

It checks these properties:

======================  ========================================================
property                check
======================  ========================================================
ownership               a table is written only by the broadcast of a pipeline
                        entry
data                    every selected node equals a shadow table updated in
                        grid order, and an AHB write answered OKAY is returned
                        by every later read-back of its node until a later
                        entry writes that node
order                   no copy takes an entry's write before the writes of
                        older entries
equal copies            with no write in flight, the four copies are equal and
                        hold exactly the landed writes
deadlock freedom        from every state the host can be idle with an empty
                        pipeline (a rumur liveness property)
expected messages       no acknowledge reaches a fabric side that is not
                        waiting for one, and no response comes without an
                        access in the pixel domain
======================  ========================================================

Pipeline model
--------------

``model/refit_pipeline.m`` takes one step per ``clk_pixel`` edge. It holds the
slot counters of the four lanes and the mirror counter in the top, the grid
counter, the pipeline registers of the top, the table-port registers of every
lane, the SRAM output and the capture flops beside the pins, the in-flight
store with depth ``STORE_DEPTH``, the LMS stages and the tables. A pixel read
takes both ports of every bank in each phase-0 interval. Samples and host
requests arrive between edges at any time, and any edge can be a synchronous
pixel reset.

The edges after the sample register loads (edge 0) are these:

======  =========================================  ==========================
edge    ``CYCLES_PER_PIXEL`` = 2                   ``CYCLES_PER_PIXEL`` = 3
======  =========================================  ==========================
1       lane 1 table-port register                 same
2       SRAM read (phase 1)                        same
3       capture flops                              same
4       in-flight select                           same
5, 6    LMS stages, store shift at 6               same
7       table-port registers of all four lanes     LMS result held
8       SRAM write in all lanes (phase 1)          table-port registers
9       \                                          SRAM write (phase 2)
======  =========================================  ==========================

It checks that no lane loads a refit read and a refit write into its port
register for the same interval, that no bank port is used twice in one
interval, that each selected value equals the newest earlier grid entry that
wrote its node, that the four copies are equal and hold the landed writes at
every cycle boundary, that the slot counters stay equal, and that the write
lands at most 10 cycles after the sample register.

Sizes
-----

========================  ==========================  ==========================
item                      message model               pipeline model
========================  ==========================  ==========================
table copies              4                           4
nodes, values             2 nodes, 2 values           4 nodes, 2 values
vertices per sample       2                           3
sampling lanes            2 (1 for the liveness run)  2
read-back lanes           lane 0                      lane 0
in-flight store           3 entries, newest first     3 grid slots
pixel resets              1 per run                   any edge, any number
fabric resets             any number                  not modelled
========================  ==========================  ==========================

With four nodes, node 3 shares bank 0 with node 0 at address 1, so both
addresses of a bank are used. A sample has three vertices in the pipeline
model because vertices 0 to 2 use port A of all three banks, and vertices 3
and 4 only add port B of two of them. Every access in the model (pixel read,
refit read, refit write) already uses every port A it can, so two accesses in
one interval are caught on port A, and five vertices would only grow the
state. The port B check is in the model and applies if ``VERTICES`` is raised
to 5 with at least five nodes, which we have not run. The message model needs
overlapping node sets only, so two vertices are enough there. The LMS update
is replaced by ``new = (old + 1) mod VALUES``, which depends on the selected
value, so a stale select gives a wrong shadow value.

Results
-------

=====================  ===========  =================  ======  =========
run                    constants    states             time    result
=====================  ===========  =================  ======  =========
messages               safety only  13,764,812         121 s   no error
messages-liveness      1 lane       3,446,390          60 s    no error
pipeline-cpp2          CPP=2        3,161,088          46 s    no error
pipeline-cpp3          CPP=3        2,843,136          44 s    no error
=====================  ===========  =================  ======  =========

The liveness pass takes about as long as the search, and with two sampling
lanes the message model ran over 300 s. We therefore check safety with two
lanes and liveness with one.

The in-flight store is deeper than the pipeline needs. At the fixed grid the
write of entry e-2 lands before the read of entry e at both settings, so one
grid slot of store is enough in the pipeline model (``STORE_DEPTH=1`` passes
at both settings, and 0 fails). The message model, which lets the stages run
at any speed with three entries in flight, needs two. The plan kept three
for margin; the RTL builds one slot (``STORE_DEPTH`` 1 in
``rcc_refit_engine``), since its entries keep to the fixed grid as in the
pipeline model. Its ``store_covers_read`` assertion states the bound (no
select finds more than one entry between its read and the write landing in
the tables). Verilator 5.046 evaluates such assertions without
``--assert``, and a failed one fails a sign-off bench run, so r37's passing
bench runs of the top held it, besides the pipeline model and the bench's
comparison of the tables with the reference model. The message model's two entries apply only
to stages that run at any speed, which the RTL's do not.

Decisions taken in the models
-----------------------------

* At ``CYCLES_PER_PIXEL`` 3 the LMS result is held one more cycle and the
  port registers load at edge 8, because the interval before edge 8 is the
  read slot of the next entry. Loading them at edge 7 collides with that
  read (variant ``p3-write-on-read-slot``).
* The in-flight store shifts once per grid slot at edge 6, empty slots and
  read-backs included. A forced entry does no table read and leaves its read
  slot unused.
* A read-back is answered at the select (edge 4). An AHB write is answered at
  its SRAM write edge, when it is in all four tables.
* A synchronous pixel reset clears the registers at its edge, but the SRAMs
  still act on the port registers loaded before that edge. A write whose port
  registers are loaded lands in all four lanes, and an earlier one is lost in
  all four.
* A fabric reset does not clear the crossing's request or held data. The
  handshake runs to its end, the pixel side carries out the operation in
  full, and the fabric side drops the response. A new table access waits for
  the crossing to be idle.
* After a pixel reset the pixel side takes no request until it has seen
  ``req`` low, because a request that was open during the reset has already
  been answered ERROR (variant ``m-pixel-skips-req-low``).
* An access that starts while the fabric side sees the pixel domain in reset
  is answered ERROR at once and never raises ``req``. Otherwise the pixel
  side, waiting for ``req`` low after its reset, and the fabric side, waiting
  for the acknowledge, hang (variant ``m-req-during-reset``).
* The pixel reset must last until the fabric side has seen it, at least the
  two-flop synchronizer plus one ``clk_fabric`` cycle (60 ns). A shorter reset
  can leave an access hanging (variant ``m-short-pixel-reset``). The
  specification's minimum reset length must cover this.
* After a response or an ERROR the fabric side keeps ``req`` low until the
  pixel synchronizer has seen it low. The model states this as a condition,
  and in the RTL it becomes a quiet time of at least three ``clk_pixel``
  cycles (30 ns), which two ``clk_fabric`` cycles cover.

What the models leave out
-------------------------

The models hold no pixel data, weights or LMS arithmetic, and they have no
AHB bus timing. The pipeline model has no crossing, so a host request simply
appears at the top, and it has no fabric reset. The message model has no
cycles, so it cannot show slot collisions and trusts the pipeline model for
the grid. Read-backs come from lane 0 only, because the copies are shown equal
at every boundary and lane 1 is read by every sample. Only lanes 0 and 1 send
samples. The liveness property is reachability of an idle state, without
fairness, so it shows that nothing hangs but not that a lane is never starved.
A pixel reset lasts one edge in the pipeline model, which covers a longer
reset because every register is already clear after the first edge. The
message model allows one pixel reset per run, because with more resets a
later reset could free any stuck state and the liveness check would prove
nothing.

Bad variants
------------

Each property was seen to fail on one variant, run with ``variants``. The
message-model variants run with one sampling lane where the trace is deep or
the failure is a liveness one, and with the liveness check off otherwise. The
trace column gives the shortest counterexample in brief.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - variant
     - constants
     - message
     - trace
   * - ``m-store-depth-1``
     - ``STORE_DEPTH=1``
     - sample used a superseded node
     - Sample A on nodes 0 and 1, then a host write of node 0, then sample B. B reads before A lands, and the one-deep store holds only the host write, so B takes the old node 1.
   * - ``m-ahb-bypass``
     - ``AHB_BYPASS=1``
     - table written outside the ordered write path
     - The host write goes straight to the tables when the pixel side takes it, as in finding R4 of the design review.
   * - ``m-ack-before-landing``
     - ``ACK_BEFORE_LANDING=1``
     - write answered OKAY was lost
     - A host write of node 0 is answered at its select, a pixel reset comes before it lands, and the next read-back of node 0 returns the old value.
   * - ``m-force-jumps``
     - ``FORCE_JUMPS=1``
     - copy written out of grid order
     - A host write that entered behind a sample is broadcast first.
   * - ``m-split-broadcast``
     - ``SPLIT_BROADCAST=1``
     - equal copies
     - Each lane takes the write on its own, and a pixel reset comes after lane 0 took it, as in finding R5.
   * - ``m-fabric-reset-drops-req``
     - ``FABRIC_RESET_DROPS_REQ=1``
     - acknowledge the fabric side did not expect
     - A fabric reset drops ``req`` after the pixel side took a read-back, and its acknowledge reaches an idle fabric side.
   * - ``m-pixel-skips-req-low``
     - ``PIXEL_SKIPS_REQ_LOW=1``
     - acknowledge the fabric side did not expect
     - A read-back is open when a pixel reset comes. The fabric side answers ERROR and drops ``req``, but the pixel side leaves reset while it still sees ``req`` high, runs the read-back, and its acknowledge reaches the fabric side.
   * - ``m-short-pixel-reset``
     - ``SHORT_PIXEL_RESET=1``
     - host and pipeline can go idle
     - The pixel reset ends before the fabric side sees it. The pixel side waits for ``req`` low and the fabric side for the acknowledge.
   * - ``m-req-during-reset``
     - ``REQ_DURING_RESET=1``
     - host and pipeline can go idle
     - A read-back raises ``req`` while the pixel reset is seen, with the same hang.
   * - ``p2-store-depth-0``, ``p3-store-depth-0``
     - ``STORE_DEPTH=0``
     - selected value is not the newest write of its node
     - At CPP 2, a sample on nodes 0 to 2 enters at grid edge 4 and a read-back of node 0 at grid edge 8. The read-back reads lane 0 at edge 10, and the sample writes at edge 12.
   * - ``p3-write-on-read-slot``
     - ``EXTRA_DELAY=-1``
     - refit read and write in one interval
     - A host write at one grid edge and a sample at the next. The write's port registers and the sample's read port register load at the same edge.
   * - ``p2-write-in-phase-0``
     - ``EXTRA_DELAY=1``
     - bank port used twice in one interval
     - A host write of node 3 lands at edge 9, a phase-0 interval, on port A of bank 0 beside the pixel read.
   * - ``p3-late-write``
     - ``EXTRA_DELAY=3``
     - sample-to-write latency over 10 cycles
     - A host write lands at edge 12.
   * - ``p2-lane3-skew``
     - ``LANE3_SKEW=1``
     - four copies equal
     - Lane 3 loads its port register one edge late, so the copies differ for one cycle after each write.

Testbench cases
---------------

The counterexamples suggest these cases for the top's testbench. Each runs at
both settings of ``CYCLES_PER_PIXEL``.

================================  ==========================================  ==========================================
case                              stimulus                                    expected outcome
================================  ==========================================  ==========================================
back-to-back shared nodes         samples from two lanes in consecutive grid  each sample's update starts from the
                                  slots that share a node                     previous sample's new value
read-back behind a sample         a read-back of a node of a sample entered   the read-back returns the sample's new
                                  one grid slot earlier                       value
host write after a sample         an AHB write of a sample's node arriving    after OKAY, a read-back from every lane
                                  at every offset 0 to 10 cycles              returns the host value
host write then pixel reset       a pixel reset at every cycle of an AHB      OKAY only if the write landed in all four
                                  write                                       tables, ERROR otherwise, and a later read-
                                                                              back of every lane agrees with it
access during pixel reset         an AHB table access started while the       ERROR at once, and the next access after
                                  pixel reset is asserted                     the reset completes normally
fabric reset in an access         a fabric reset at every cycle of a table    the write is in all four tables or in
                                  write and a read-back                       none, and the next access gets its own
                                                                              response
slot assertions                   all of the above                            the lane assertion that no bank sees a
                                                                              refit read and write in one interval
                                                                              never fires
================================  ==========================================  ==========================================
