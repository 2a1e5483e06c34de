Integration notes
=================

pelmo-rcc is delivered as one hard block (``pelmo_rcc``) that contains four
hardened copies of the lane partition ``rcc_lane``. It sits between the render
engine to the north and the defect classifier to the south. The ports and
registers are specified in :doc:`interface`, the
structure and its budgets in :doc:`specification`, and the shift stagger in
:doc:`stagger`.

The block is not signed off. Every figure below names the run that measured
it, and the open items are listed at the end.

Outline and hierarchy
---------------------

The block is 8,047.20 x 2,010.96 µm (16.18 mm², 4.002:1), as built in r27 and
kept in r33. It is placed in R0, which puts the streams on the north edge, the
results on the south edge and the bus and test ports on the west edge.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - position in the block
     - orientation
   * - (top)
     - ``pelmo_rcc``
     - spine of 529.20 µm between the lane rows, and the channel
     -
   * - ``u_lane0``
     - ``rcc_lane``
     - north-west
     - R0
   * - ``u_lane1``
     - ``rcc_lane``
     - south-west
     - MX
   * - ``u_lane2``
     - ``rcc_lane``
     - north-east
     - MY
   * - ``u_lane3``
     - ``rcc_lane``
     - south-east
     - R180

A lane is 4,003.68 x 740.88 µm. The four lanes are one master in four
orientations, so every lane's SRAM row lies along the block's outer edge and
every lane's port end faces the block centre. The west and east lanes are
39.84 µm apart, and that channel carries wires only.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - placement
   * - north
     - ``ref_*``, ``cam_*``, ``clk_pixel`` (145)
     - TopMetal1, 1.64 x 3.28 µm
     - every other TopMetal1 track (6.56 µm) between the lanes' straps, over
       1,141 µm around the centre
   * - south
     - ``res_*``, ``sum_*`` (54)
     - TopMetal1, 1.64 x 3.28 µm
     - as on the north edge, over 407 µm around the centre
   * - west
     - ``ahb_*``, ``clk_fabric``, ``clk_shift``, ``rst_pixel_n``,
       ``rst_fabric_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (123)
     - Metal3 and Metal5
     - the spine's height of the edge (y 745.88 to 1,265.08 µm), at least
       0.96 µm apart
   * - east
     - none
     -
     -

The north and south spans are those of r31's floorplan, which r33 kept. The
stream and result nets reach the spine over the lanes on TopMetal1. The block
routes signals up to TopMetal1 and carries its power straps on TopMetal2 over
the whole outline, so no chip signal can be routed across it.

Power
-----

The block takes its supply only through TopMetal2. Each rail (VDD and VSS) has
six taps, three on the north edge and three on the south edge, at 1,341 µm,
4,024 µm and 6,706 µm from the west edge (a sixth, a half and five sixths of
the width). A tap is a 30 x 30 µm square on the rail's outermost 30 µm strap:
VDD's lies along the north edge (centre at y 1,991.74 µm) and VSS's along the
south edge (y 19.23 µm), and the other rail's taps stand one strap further in
(VSS at y 1,943.63 µm, VDD at y 67.34 µm). The chip grid must connect every
tap with at least the tap's width. The block's
static IR-drop limit of 2% per rail at 1.25 times the heavier workload
is analysed with the taps as ideal supplies, so any drop in the chip grid up
to the taps is outside that limit.

The taps are listed in ``flow/pelmo_rcc/taps.csv``, and the sign-off
configuration names the same points as its supply sources. r35 is the first
build with this grid. On r37's final databases ``check_ir.py`` gives a shift
drop of 2.32% (VDD) and 2.39% (VSS) at 1.25 times, over the limit, and
0.34% and 0.36% in the functional workload. Most of the shift drop lies
between Metal4 and the cells' Metal1 pins in the spine, not in the straps
(runs/r37_ir_reports.rst).

Each tap's current on r37's final databases (``scripts/tap_currents.py``,
the solver's branch currents leaving each tap's square, at the workload's own
power; multiply by 1.25 for the analysed case):

.. list-table::
   :header-rows: 1

   * - tap (x, y in µm)
     - rail
     - functional (mA)
     - shift (mA)
   * - 1,341, 1,991.74
     - VDD
     - 26.02
     - 102.85
   * - 4,024, 1,991.74
     - VDD
     - 20.02
     - 79.57
   * - 6,706, 1,991.74
     - VDD
     - 24.77
     - 98.95
   * - 1,341, 67.34
     - VDD
     - 29.32
     - 118.93
   * - 4,024, 67.34
     - VDD
     - 22.36
     - 91.07
   * - 6,706, 67.34
     - VDD
     - 27.97
     - 114.13
   * - 1,341, 1,943.63
     - VSS
     - 30.21
     - 121.86
   * - 4,024, 1,943.63
     - VSS
     - 20.40
     - 82.74
   * - 6,706, 1,943.63
     - VSS
     - 29.38
     - 119.64
   * - 1,341, 19.23
     - VSS
     - 26.38
     - 104.88
   * - 4,024, 19.23
     - VSS
     - 18.46
     - 73.68
   * - 6,706, 19.23
     - VSS
     - 25.64
     - 102.68

Each rail's taps carry 150.5 mA in the functional workload (180.56 mW) and
605.5 mA in shift (726.59 mW). The chip grid must bring up to 152 mA to one
tap at 1.25 times the shift power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - use
   * - ``clk_pixel``
     - 10 ns
     - the lanes and the top's pixel logic, in functional operation
   * - ``clk_fabric``
     - 20 ns
     - the AHB slave, in functional operation
   * - ``clk_shift``
     - 20 ns
     - every flop of the block while ``test_mode`` is 1

``clk_fabric`` is asynchronous to ``clk_pixel``, and the block needs no phase
relation between any two of its clocks. The AHB port crosses into the pixel
domain through a four-phase handshake with two-stage synchronizers. Clock
muxes in the top (select ``test_mode``) switch every clock root from the
functional clocks to ``clk_shift``, so the functional clocks and
``clk_shift`` never meet in a path. The muxes are plain mux cells, so
``clk_pixel`` and ``clk_fabric`` must be low while ``test_mode`` changes.

The port budgets below count from the mean arrival of the port's clock at the
block's own registers, not from the clock pin.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the chip
   * - ``ref_valid``, ``ref_data``
     - ``clk_pixel``
     - 4.0 ns input delay
   * - ``cam_valid``, ``cam_data``
     - ``clk_pixel``
     - 4.5 ns input delay
   * - ``res_valid``, ``res_data``, ``sum_valid``, ``sum_data``
     - ``clk_pixel``
     - 5.0 ns output delay
   * - ``ref_ready``, ``cam_ready``
     - ``clk_pixel``
     - 5.0 ns output delay
   * - ``res_ready``, ``sum_ready``
     - ``clk_pixel``
     - 5.0 ns input delay
   * - ``ahb_*``
     - ``clk_fabric``
     - 9 ns input delay, 8 ns output delay
   * - ``rst_pixel_n``, ``rst_fabric_n``
     - none
     - reach the synchronizers within 10 and 20 ns
   * - every port in shift and capture
     - ``clk_shift``, or the chain's shift group
     - 8 ns input delay, 8 ns output delay

Every minimum delay is 0. The stream, result and AHB budgets are the
specification's, and the others are our own, with their reasons in
:doc:`constraints`. Every input is timed
with an ``sg13g2_buf_4`` as its driver, and every output with a 20 fF load.

Resets
------

Both resets are active low, asynchronous at the pins, and may assert and
release at any time. Each acts on its own domain only. The outcome of a reset
on a transfer in flight is given in :doc:`interface` (Resets).

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
     - inside the block
   * - ``rst_pixel_n``
     - 16 ``clk_pixel`` cycles, with ``clk_pixel`` running
     - synchronized for assertion and release (three flops), then one
       register stage for each lane and one for the top
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles, with ``clk_fabric`` running
     - asserts at once, released through two flops

The chip must keep these rules:

* The master's first address phase may be sampled at the second
  ``clk_fabric`` edge after ``rst_fabric_n`` rises (the first edge after the
  rise is edge 1), or later. Holding the master in reset with the same pin is
  enough. Such a master may change ``HWDATA`` as the pin falls (a data
  register with an asynchronous reset): the slave takes the write data one
  ``clk_fabric`` edge before ``req`` rises and keeps it at that edge.
* An access may end with ERROR until 16 ``clk_fabric`` cycles after the later
  of the two releases.
* In test mode the synchronizers are bypassed, so both pins act directly and
  are timed inputs of the tester. Both must be high during shift, since the
  AHB slave's flops are cleared asynchronously and would not shift.

Start-up and table load
-----------------------

The device-link table lives in twelve SRAMs, one copy in each lane. Its
contents survive every reset and test mode, but are undefined at power-up,
so software must load all 2,401 nodes before the first frame.

1. Hold ``rst_pixel_n`` and ``rst_fabric_n`` low for at least their minimum
   lengths with the clocks running, then release them.
2. Wait 16 ``clk_fabric`` cycles after the later release.
3. Read ``ID`` (0x52434301) as a check of the bus path.
4. Write ``TABLE[n]`` at 0x8000 + 4n for ``n`` = 0 to 2,400. Each write is
   answered OKAY only once the node is in all four copies. Repeat any write
   that ends with ERROR.
5. Optionally read the table back with ``TABLE_LANE`` set to 0, 1, 2 and 3.
6. Write ``FRAME_HEIGHT``, ``TILE``, ``THRESHOLD``, ``BLUR`` and the
   ``SPOT_*`` registers, then write ``CTRL`` with ``RUN`` set and, if the
   refit is wanted, ``REFIT_EN`` and ``REFIT_SHIFT``.

After a later reset the table need not be loaded again. The only exceptions
are a table write that ended with ERROR because the pixel domain was in reset
and a table write cut off by ``rst_fabric_n``. Either may have been lost and
must be repeated.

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
     - ``clk_pixel`` and ``clk_fabric``
   * - ``shift``
     - 1
     - 1
     - ``clk_shift``, staggered over five groups
   * - ``capture``
     - 1
     - 0
     - ``clk_shift``, not staggered

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains ``2k`` and
``2k + 1`` run through lane ``k`` and belong to shift group ``k + 1``, and
chains 8 and 9 run through the top and belong to group 0. No chain crosses a
group. The longest chain holds 2,970 flops and the top's chains 2,483 each
(r33). The SRAMs are on no chain, their BIST ports are tied off inside the
wrappers, and every SRAM enable is held off while ``test_mode`` is 1, so the
table survives test mode.

A test session runs as follows:

1. Stop ``clk_pixel`` and ``clk_fabric`` low, hold both resets high, and keep
   ``clk_shift`` low for at least 20 ns. Set ``test_mode`` to 1.
2. After another 20 ns with ``clk_shift`` low, set ``scan_en`` to 1.
3. Shift with ``clk_shift`` at 50 MHz, at least 2,970 cycles to fill or empty
   every chain. Drive and strobe each chain in its own group's window
   (below).
4. For capture, stop ``clk_shift`` low for 20 ns, set ``scan_en`` to 0, wait
   20 ns, give the capture pulse, stop for 20 ns and set ``scan_en`` to 1
   again. Every ``scan_en`` change follows the same rule.
5. To leave, set ``scan_en`` to 0 and, with both resets low, give at least 16
   ``clk_shift`` pulses, so that every flop with a reset is in its reset
   state. Stop ``clk_shift`` low for 20 ns and set ``test_mode`` to 0 with
   ``clk_pixel`` and ``clk_fabric`` low. Then run the functional clocks and
   release the resets as at power-up.

Step 5 matters because the chains leave random values in every flop, the
SRAM enables included. With every flop that has a reset cleared under
``clk_shift`` before ``test_mode`` falls, no SRAM sees an enable at the first
functional edge. The testbench leaves test mode this way on the RTL, where
there are no chains. The RTL's assertions pass while ``test_mode`` is 1, so a
chip simulation can run a test session on the RTL (:doc:`verification`,
Assertions).

``scan_out`` is 0 whenever ``test_mode`` is 0. In test mode each chain's
ports are timed against its own group's edge, not against the ``clk_shift``
edge at the pin, and a group's edge comes one stagger step after the group
before. The tester therefore drives and strobes each group's chains at times
of their own in every period. :doc:`stagger` (Tester) gives the window of
each group and the part of it that one tester program can use at both
corners. Note that for lane 3 (chains 6 and 7) the port budgets leave no
window common to both corners at 50 MHz, which is an open point.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` (``pelmo_rcc`` and ``rcc_lane``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the full layout, with the standard cells, the SRAMs and, at the top,
       the lanes' own GDS merged in
   * - LEF
     - the abstract: outline, pins, supply pins (the TopMetal2 taps at the
       top) and obstructions
   * - Liberty
     - one timing model each at slow (1.08 V, 125 °C), typical (1.20 V,
       25 °C) and fast (1.32 V, -40 °C, the SRAMs at -55 °C), each written in
       a session of its own, so that one corner's libraries and parasitics
       cannot reach another corner's model
   * - netlist
     - Verilog of the final database. The top's netlist has the four lanes as
       instances of ``rcc_lane``, the lane's has the SRAM macros
   * - SPEF
     - parasitics of the level, one file per corner: the kit's rules at
       typical, and the same extraction with the capacitance scaled by 1.12
       at slow and 0.88 at fast. Each corner's Liberty view of the lane is
       written on that corner's file. Sign-off extracts its own set for each
       corner
   * - SDC
     - one file per mode (``func``, ``shift``, ``capture``), with the clocks,
       the lane groups' generated clocks in shift, the port budgets, the case
       analysis of ``test_mode`` and ``scan_en``, and the exceptions with their
       reasons

Lane abstracts in the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's abstract is written after its global placement, once its pins are
final (``flow/lib/abstract.tcl``). It blocks Metal1 to Metal5 whole, except
that on each pin layer the obstruction starts one spacing above the highest
pin, so that the top reaches the lane's south-edge pins from outside along
their layer. Its TopMetal1 obstruction is dropped, because on TopMetal1 the
lane has only its supply straps, which are pins already. The top keeps the
tracks between them for its stream and result nets.

The top does not read that file as it is. The global router takes a hardened
block's obstruction on one layer as a blockage of the layer above as well, so
with the lane's Metal5 obstruction it gave TopMetal1 no capacity over the
lanes. ``block_route_view`` in ``flow/lib/common.tcl`` therefore writes a copy
without the Metal5 obstruction (``build/pelmo_rcc/rcc_lane_route.lef``), and
the top's floorplan puts each dropped shape back as an obstruction of the top
over every lane, which the routers take on Metal5 alone. The hand-off abstract
of the lane keeps its Metal5 obstruction. The top's timing reads the lane's
Liberty views at slow and fast, and its GDS merges the lane's own GDS.

What is not signed off
----------------------

Release 1.0 is r37 (see :doc:`release`), on which both levels ended SIGNOFF
OPEN. The latest lane is r48's (run record "r48" in ``runs/``), laid out with
a guard diode held beside each SRAM input, each gate that an SRAM output
drives and each gate that an input port drives, and without upper-layer
fill; the rows below give its sign-off's timing items, run alone. The latest
finished top is r44's, laid out before the AHB slave's ``held_loaded`` mend
and before the guard diodes and the fill changes: its merged GDS broke the
kit's antenna rule on nets into the lanes and its filler rules over them,
which sign-off does not check (the project's ``make check-antenna`` and
``make check-cut-drc`` do). No top from the mended RTL and the current flow
has been laid out to GDS. The top's latest sign-offs are r43's (stopped
before mutants, levels and the record) and r44's timing items.
``signoff/pending`` follows the latest run of each item. The open items and
their figures:

.. list-table::
   :header-rows: 1
   :widths: 14 16 56 14

   * - level
     - item
     - figure
     - run
   * - lane
     - slack
     - setup -0.177 ns at slow (19 endpoints, TNS -1.479 ns), the input
       ``rst_n`` through its fanout tree; output setup, hold in every mode
       (worst +0.022 ns), and shift and capture setup pass (r45: -0.236 ns,
       17 endpoints, TNS -0.945 ns)
     - r48, timing items alone
   * - lane
     - electrical
     - 83 pins over the 1 ns slew limit at slow (worst 1.882 ns) and 3 at
       typical, 3 SRAM outputs over their 64 fF at slow (worst 72.85 fF),
       fanout 32 and 16 on two gated clock roots
     - r48, timing items alone
   * - top
     - the AHB slave's ``held_loaded`` mend (3d429cd) in the delivered top
     - no finished top layout holds it; r44's slave has ``held_loaded`` with
       an asynchronous reset, so a fabric reset at the edge where ``req``
       rises can launch a write with data that the master's reset cleared
     - r44
   * - top
     - antenna and filler rules on the merged GDS
     - not measured on a layout with the guard diodes and the fill changes;
       r44's and 1cbe5fc's top broke the antenna rule on at least 57 nets
       into the lanes (worst 981 on Metal4) and the filler rules over them
     - r44
   * - lane
     - clocks
     - clock slew 306.13 ps at typical (limit 150 ps) on 11 clock pins of
       ``u_blur``
     - r48, timing items alone
   * - top
     - slack
     - setup -1.540 ns at slow in func (214 endpoints, TNS -73.21 ns), the
       refit prediction; in shift and capture hold -0.120 ns at fast from
       ``rst_pixel_n`` (18 endpoints) and removal -0.076 ns from
       ``rst_fabric_n`` (4), at the tester's inputs; func hold passes
     - r44, timing items alone
   * - top
     - electrical
     - 41 pins over the 1 ns slew limit at slow (worst 1.584 ns), fanout 32
       on the fabric clock's root buffer
     - r44, timing items alone
   * - top
     - mutants
     - 25 of 30 caught at the current RTL (bar 26) by CI's function
       sign-off on 582ac52 (as on 5220aa1); not run to its end in r43's sign-off
     - CI
   * - top
     - levels
     - open: the lane's runs are OPEN; not run on r43 or r44
     - r41

The project's own checks, last run on r41's databases, add the shift
workload's IR drop (2.49% on VDD and 2.38% on VSS against 2%), flat timing
across the levels (func setup -1.502 ns at slow, func hold -0.201 ns at
fast, shift and capture hold -0.084 ns at fast), and the lanes' ``clk_shift``
arrivals in capture up to 1.24 ns from the top's mean against 0.6 ns. The
statement of work's refit latency is missed as well: a lone sample lands 10
to 13 cycles after reaching the top at ``CYCLES_PER_PIXEL`` 2 and 11 to 16 at
3, against 10 (see :doc:`specification`, Refit latency).

Two further points were found outside sign-off. The tester windows of lane 3's
chains have no overlap between the corners within the port budgets (see
:doc:`stagger`). And the AHB slave's ``clean`` flop was cleared by the
``rst_pixel_n`` pin itself, whose fall reached the slave's ``clk_fabric``
state flops without a synchronizer. It is now cleared through a synchronizer
in ``clk_fabric``, first built in r35 (see :doc:`specification`, Clocks and
resets).
