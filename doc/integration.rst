Integration notes
=================

pelmo-rcc is delivered as one hard block (``pelmo_rcc``) that contains four
hardened copies of the lane partition ``rcc_lane``. It sits between the render
engine to the north and the defect classifier to the south, with a 4:1
outline of about 5,883 x 1,471 µm. These notes give what the chip needs in
order to place it, clock it, test it and bring it up. The ports and registers
are specified in :doc:`interface`, and the structure and its budgets in
:doc:`specification`.

Hierarchy and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - position in the block
     - orientation
   * - (top)
     - ``pelmo_rcc``
     - spine between the lane rows, and the channel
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

The four lanes are one master in four orientations, so every lane's SRAM row
lies along the block's outer edge and every lane's port end faces the block
centre. The block itself is placed in R0, which keeps the streams on the
north edge, the results on the south edge and the bus and test ports on the
west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north, near the centre
     - ``ref_*``, ``cam_*``, ``clk_pixel``
   * - south, near the centre
     - ``res_*``, ``sum_*``
   * - west
     - ``ahb_*``, ``clk_fabric``, ``clk_shift``, ``rst_pixel_n``,
       ``rst_fabric_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - east
     - none

The stream and result signals reach the spine over the lanes on TopMetal1.
The block routes signals up to TopMetal1 and carries its own power straps on
TopMetal2 over the whole outline, so no chip signal can be routed across it.

Hand-off views
--------------

The Makefile builds the views from the routed database of the top, with the lanes
included as hard instances.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the full layout of the block, lanes and SRAMs included
   * - LEF
     - abstract with outline, pins, TopMetal2 taps and obstructions
   * - Liberty
     - one timing model per corner (slow at 1.08 V and 125 °C, fast at
       1.32 V). Each corner is written in its own timing session, so that
       the libraries and parasitics of one corner cannot reach the model of
       the other.
   * - netlist
     - Verilog of ``pelmo_rcc`` with the four lane instances and the SRAM
       wrappers
   * - SPEF
     - parasitics of the top and of each lane, per corner
   * - SDC
     - one file per mode (``func``, ``shift``, ``capture``), with the clocks,
       port budgets and the case analysis of ``test_mode`` and ``scan_en``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - note
   * - ``clk_pixel``
     - 10 ns
     - pixel clock
   * - ``clk_fabric``
     - 20 ns
     - AHB clock, asynchronous to ``clk_pixel``
   * - ``clk_shift``
     - 20 ns
     - scan clock, used only while ``test_mode`` is 1
   * - ``rst_pixel_n``
     - at least 16 ``clk_pixel`` cycles low
     - ``clk_pixel`` must run throughout
   * - ``rst_fabric_n``
     - at least 8 ``clk_fabric`` cycles low
     - ``clk_fabric`` must run throughout

Both resets are active low and may assert and release at any time. The block
synchronizes them itself. Each reset acts on its own domain only, and the
outcome of every reset on an access in flight is given in :doc:`interface`
(Resets). In test mode the synchronizers are bypassed, so the reset pins act
directly and must be driven by the tester.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - load and unload the chains, staggered
   * - ``capture``
     - 1
     - 0
     - one ``clk_shift`` pulse, not staggered

While ``test_mode`` is 1, clock muxes in the top take every clock of the block
from ``clk_shift`` and every SRAM enable is held off. Each ``scan_out`` is
the last flop of its chain through an AND with ``test_mode``, so it stays 0 in
functional operation.

Shift stagger
~~~~~~~~~~~~~

Shift is staggered so that the tester sees five smaller current peaks. The
delay line ``u_stagger`` (module ``rcc_shift_stagger``) sits at the clock root
in the top. While ``scan_en`` is 1 it delays the shift clock of group ``g``
by ``g`` steps, where group 0 is the top and group ``k + 1`` is lane ``k``. A
step is 4 ns at the slow corner and about 1.8 ns at the fast corner, because
the kit's delay cells are about 2.2 times faster there. The launches are
required to be at least 3 ns apart at the slow corner, and the fast-corner
separation is reported in the shift-mode timing beside it.

The chains of lane ``k`` therefore sample ``scan_in`` and launch
``scan_out`` ``k + 1`` steps after each ``clk_shift`` edge, and the tester
times each lane's chain ports against that group's edge, with 8 ns of the
period on each side. At the slow corner ``scan_out[6]`` and ``scan_out[7]``
are valid at the latest 12 ns after their group's edge, which is 28 ns after
the ``clk_shift`` edge, and hold until the group's next edge at 36 ns, so the
tester strobes them between 8 and 16 ns into the next period. The top's
chains (``scan_in[8]``, ``scan_in[9]``) count from ``clk_shift`` itself.

A delayed group clock can still be high after the next undelayed edge.
``scan_en`` and ``test_mode`` must therefore change only after ``clk_shift``
has been low for a full period, so that every delayed copy has fallen before
the muxes switch.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - chains
     - runs through
     - shift group
     - delay steps
   * - 0, 1
     - ``u_lane0``
     - 1
     - 1
   * - 2, 3
     - ``u_lane1``
     - 2
     - 2
   * - 4, 5
     - ``u_lane2``
     - 3
     - 3
   * - 6, 7
     - ``u_lane3``
     - 4
     - 4
   * - 8, 9
     - top
     - 0
     - 0

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and each holds at
most 3,000 flops. No chain crosses a group. The SRAMs are not on any chain,
and their BIST ports are tied off inside the wrappers.

Start-up and table load
-----------------------

The device-link table lives in twelve SRAMs, one copy in each lane. Its
contents survive every reset but are undefined at power-up, so software must
load all 2,401 nodes before the first frame.

1. Hold ``rst_pixel_n`` and ``rst_fabric_n`` low for at least their minimum
   lengths with the clocks running, then release them.
2. Wait 16 ``clk_fabric`` cycles after the later release. Accesses that start
   earlier may end with ERROR.
3. Read ``ID`` (0x52434301) as a check of the bus path.
4. Write ``TABLE[n]`` at 0x8000 + 4n for ``n`` = 0 to 2,400. Each write is
   answered OKAY only once the node is in all four copies. Repeat any write
   that ends with ERROR.
5. Optionally read the table back with ``TABLE_LANE`` set to 0, 1, 2 and 3.
6. Write ``FRAME_HEIGHT``, ``TILE``, ``THRESHOLD``, ``BLUR`` and the
   ``SPOT_*`` registers, then write ``CTRL`` with ``RUN`` set and, if the
   refit is wanted, ``REFIT_EN`` and ``REFIT_SHIFT``.

After a later reset the table need not be loaded again. The only exception
is a table write that ended with ERROR because the pixel domain was in reset,
which may have been lost and must be repeated.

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

Status
------

The block has not been routed or signed off yet, and none of the hand-off
views exists. Every size, delay and current in these notes is therefore a
planned figure. Routing, the views and sign-off come later, and the views will
then carry the measured figures.
