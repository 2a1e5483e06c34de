r01: lane placement, first RTL
==============================

The first placement of ``rcc_lane`` from the RTL of commit 28868ce, flow of
commit ff3bff3 (``make -f flow/flow.mk BLOCK=rcc_lane place`` on 8 threads).
Synthesis gave 48,306 logic cells and 5,444 flip-flops with 676,615 um² of
cells, about 1.5 times the planned area, so the floorplan stretched the lane
to 3,472.32 x 801.36 um (106 row pairs) to hold the projected utilization at
51.7%.

Without setup repair the placed lane missed by 6.42 ns (r00, the flow's first
run, on the RTL as it stood shortly before commit 28868ce). The worst path ran from the interpolator's bank select through a
chain of ``sg13g2_buf_1`` fanout buffers into the multipliers and the adder
tree, 15.8 ns of logic in one cycle::

    Startpoint: u_interpolator.bank_of_first[1]$_SDFFE_PN0P_
    Endpoint: u_interpolator.high_sum[0][37]$_SDFFCE_PN0P_
    15.777   data arrival time

We added ``repair_timing -setup`` after ``repair_design`` in the placement
stage. It took the lane to -2.61 ns. The failing endpoints then group as
below (worst slack in ns, from ``find_timing_paths`` on ``3_place.odb`` at the
slow corner).

.. list-table::
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst
   * - u_interpolator -> u_interpolator
     - 60
     - -2.614
   * - blur weights -> u_blur_fifo
     - 144
     - -1.379
   * - spot points -> u_interpolator
     - 5
     - -1.022
   * - u_compare -> u_compare
     - 22
     - -0.901
   * - u_blur -> u_blur_fifo
     - 78
     - -0.772
   * - rst_n -> u_compare
     - 23
     - -0.436
   * - cfg bus -> pending registers
     - about 25
     - -0.39

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
   * - r00, no setup repair
     - -6.42
     - not recorded
   * - r01, with setup repair
     - -2.61
     - -219.93

The cause is logic depth in the RTL, not placement, so the fix is to pipeline
the interpolator, register the blur's weighted sum before its buffer and
register the configuration bus before decoding it. The slew report also showed
the flops' reset pins tied high from one tie cell (88 ns of slew), so the
global placement stage now gives each load its own tie cell
(``repair_tie_fanout``). Hold, the clock tree and routing were not run.
