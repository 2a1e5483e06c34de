Lane partition
==============

The lane (``rcc_lane``) converts, blurs and compares one 1,000-pixel strip.
Four identical copies sit in the top (``u_lane0`` to ``u_lane3``). The top
hands every lane the same local column in the same cycle, so without
back-pressure the four lanes run in lockstep and differ only in their data.
Back-pressure from the results can put them out of step by less than a row,
which the seam exchange allows for (see Seam columns). This page is the
contract between the lane and the top. The arithmetic is in the interface
specification (section Processing), which the lane must follow bit for bit.

Clock, reset and slots
----------------------

The lane has one clock ``clk`` and one reset ``rst_n``. ``rst_n`` is
synchronous and active low. Every flip-flop of the lane, including the slot
counter, the SRAM enables and the table port, clears at the edge that samples
it low. The exceptions are the capture registers at the outputs of the table
banks and the line buffer, which have no reset so that nothing sits between
the macro and the flop. Their contents after a reset are never used. The top
drives ``rst_n`` of all four lanes and its own pixel logic from one register
stage (a flop for each lane and one for the top, all fed by the same
synchronizer), so that all slot counters start in the same cycle.

The slot counter ``slot`` counts ``0 .. CYCLES_PER_PIXEL - 1``. It is 0
during reset and advances at every edge that samples ``rst_n`` high. An SRAM
samples its inputs at each rising edge. We call the interval before an edge
"slot s" when the counter holds ``s`` during it.

.. list-table::
   :header-rows: 1

   * - slot
     - table banks
     - line buffer
   * - 0
     - pixel read of five vertices
     - read of one column
   * - 1
     - refit read or refit write (``CYCLES_PER_PIXEL`` 2), refit read (3)
     - write of one column
   * - 2 (only at 3)
     - refit write
     - idle

The lane's front takes at most one reference column every
``CYCLES_PER_PIXEL`` cycles, in the slot that puts its table read in slot 0.
The compare side joins a blurred pixel with its camera pixel at most every
second cycle.

Ports
-----

Every input is registered inside the lane before it is used, and every output
comes from a flip-flop. The flops behind ``tbl_rdata`` are the SRAM capture
registers (see Table port). ``scan_out`` is tied to 0 until scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``ref_valid``, ``ref_ready``, ``ref_data``, ``ref_sof``
     - in/out
     - 1, 1, 40, 1
     - reference columns in local order. ``ref_sof`` marks local column 0
       of a frame's row 0
   * - ``cam_valid``, ``cam_ready``, ``cam_data``
     - in/out
     - 1, 1, 30
     - camera pixels in local order
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out/in
     - 1, 1, 9
     - results in local order: flag (8) and ``dE4`` (7:0)
   * - ``sum_valid``, ``sum_ready``, ``sum_data``
     - out/in
     - 1, 1, 36
     - tile summaries in local tile order: tile row (35:28), tiles per strip
       ``T`` (27:22), local tile ``t`` (21:16), largest ``dE4`` (15:8),
       flagged count (7:0)
   * - ``smp_valid``, ``smp_ready``, ``smp_data``
     - out/in
     - 1, 1, 135
     - refit samples: vertex ``k`` node index at ``12k+11 : 12k``, weight
       ``k`` at ``60+9k+8 : 60+9k``, mean R (134:125), G (124:115),
       B (114:105)
   * - ``seam_lo_out_*``, ``seam_hi_out_*``
     - out
     - 1 + 90 each
     - the lane's own column at local 0 and local 999, one-cycle valid pulse
   * - ``seam_lo_in_*``, ``seam_hi_in_*``
     - in
     - 1 + 90 each
     - the neighbour's column that stands at local -1 and local 1000
   * - ``tbl_valid``, ``tbl_write``, ``tbl_en``, ``tbl_bank``, ``tbl_addr``,
       ``tbl_wdata``
     - in
     - 1, 1, 5, 10, 50, 150
     - table port command, one vertex ``k`` per field slice
   * - ``tbl_rdata``
     - out
     - 192
     - the six SRAM read capture registers
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 5, 12
     - configuration write bus
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in/out
     - 1, 1, 2, 2
     - test controls and the lane's two scan chains

Local order
~~~~~~~~~~~

Lane ``k`` sees the image columns below as local columns 0 to 999. Tiles are
counted in the same order, so local tile ``t`` of lane 1 is image tile
column ``2T - 1 - t``. The lane needs no knowledge of which strip it
processes.

.. list-table::
   :header-rows: 1

   * - lane
     - image column of local ``j``
     - local -1
     - local 1000
   * - 0
     - ``j``
     - own local 0 (image edge)
     - lane 1 local 999
   * - 1
     - ``1999 - j``
     - lane 2 local 0
     - lane 0 local 999
   * - 2
     - ``2000 + j``
     - lane 1 local 0
     - lane 3 local 999
   * - 3
     - ``3999 - j``
     - own local 0 (image edge)
     - lane 2 local 999

Seam columns
~~~~~~~~~~~~

A seam column is three converted pixels of one local column: the row being
received ``r`` (bits 29:0), the row being blurred ``r-1`` (59:30) and the
row above it ``r-2`` (89:60), each as R (29:20), G (19:10) and B (9:0) of
its slice, with the top and bottom image rows already replicated as in the
blur rule. The lane pulses ``seam_lo_out_valid`` for its local column 0 and
``seam_hi_out_valid`` for local column 999 of every row it blurs, including
the frame's closing pass. The top returns each seam column to the lane that
needs it exactly 2 cycles later, as the table above gives.

Since the lanes can be out of step, the neighbour's column may arrive after
the lane has reached its own local column 0 or 999. The lane then blurs the
pixel without the neighbour's terms, keeps the unrounded sum and reserves the
pixel's place in its buffer toward the compare side. The neighbour's terms
are added once ``seam_*_in_valid`` has arrived, and the blurred pixels still
leave in column order.

Frame marks and configuration
-----------------------------

The configuration bus writes the lane's pending registers. The lane takes a
copy for its reference side when its front takes the column marked with
``ref_sof`` from the input buffer, and its compare side copies the reference
side's values when the frame's first blurred pixel meets its camera pixel.
So a frame is converted, blurred, compared and summarized with one set of
values, while the next frame's reference can already be on its way.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - register (``cfg_data`` bits)
     - used by
   * - 0
     - frame height (11:0)
     - both sides
   * - 1
     - tile width (9:0)
     - both sides
   * - 2
     - tile height (7:0)
     - both sides
   * - 3
     - threshold (7:0)
     - compare side
   * - 4, 5, 6
     - blur ``wc`` (8:0), ``we`` (7:0), ``wk`` (7:0)
     - reference side
   * - 8 to 11
     - spot red ``P1`` to ``P4`` (8:0)
     - reference side
   * - 12 to 15
     - spot green ``P1`` to ``P4``
     - reference side
   * - 16 to 19
     - spot blue ``P1`` to ``P4``
     - reference side

Reset values are those of the register map.

After the frame's last row the lane runs a closing pass over its 1,000
columns with the row below replicated, followed by one column that only
shifts the blur window. It takes no reference column of the next frame until
that pass has finished and every blurred pixel of the frame has left for the
compare side.

Table port
----------

The top drives the table port of all four lanes. Lane 1 is read for the
refit, and lane ``TABLE_LANE`` for a table read over AHB. A command is loaded
into the lane's port register at an edge where ``tbl_valid`` is 1, and is
applied to the SRAMs during the interval after it.
The top asserts ``tbl_valid`` only at an edge that is followed by a refit
slot of the right kind (a read slot for a read, a write slot for a write).
The port register holds a command for that one interval only.

For vertex ``k`` (0 to 4) the command gives an enable ``tbl_en[k]``, a bank
``tbl_bank[2k+1:2k]``, an address ``tbl_addr[10k+9:10k]`` and, for writes,
data ``tbl_wdata[30k+29:30k]``. Node ``n`` lives in bank ``n mod 3`` at
address ``n div 3``. Vertex ``k`` uses port A of its bank for ``k`` below 3
and port B for ``k`` of 3 or more. The five vertices of a simplex have
consecutive coordinate sums, so no bank port is used twice. The pixel read
follows the same rule. A written word holds the RGB value in bits 29:0 and 0
in bits 31:30.

``tbl_rdata`` comes straight from the six capture registers, which load the
SRAM outputs at every edge with no logic in between: bank 0 port A (31:0),
bank 0 port B (63:32), bank 1 A (95:64), bank 1 B (127:96), bank 2 A
(159:128) and bank 2 B (191:160). For a read applied before edge ``e``, the
capture registers hold the data from edge ``e + 1`` to edge ``e + 2``.

The refit timing from the top's point of view, with the sample register
loading at edge 0 (``CYCLES_PER_PIXEL`` 2, a sample every 4 cycles):

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - sample register loads in the top
   * - 1
     - lane 1 table port loads the read
   * - 2
     - SRAM read (slot 1)
   * - 3
     - capture registers load
   * - 4
     - in-flight compare and select in the top, from ``tbl_rdata``
   * - 5, 6
     - LMS update
   * - 7
     - table port of all four lanes loads the write
   * - 8
     - SRAM write (slot 1)

At ``CYCLES_PER_PIXEL`` 3 the sample grid is every 6 cycles, reads take slot
1 and writes slot 2, and the write lands at edge 9. The lane checks by
assertion that a command never meets a pixel read in the port register, that
it arrives only before a refit slot of its kind, and that no bank port is
given two vertices.

SRAM wrappers
-------------

The table banks are ``u_bank0`` to ``u_bank2`` (wrapper ``rcc_sram_2p``) and
the line buffer is ``u_line_buffer`` (wrapper ``rcc_sram_1p``). Each wrapper
ties ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs to 0 and the bit masks to
all ones, and forces every enable off while ``test_mode`` is 1. The line
buffer word holds row ``r-1`` in bits 29:0 and row ``r-2`` in bits 59:30 of
the column.
