r02: lane placement after pipelining
====================================

The RTL of commit bf15c8a pipelines the interpolator, the spot multiply, the
blur products and the configuration bus. Before placement the worst path had
+0.17 ns at zero wire load, against -4.93 ns before the change (slow corner,
flow SDC, 5% derate, measured on the RTL one small edit before this commit). Synthesis gave 48,567 logic cells and 5,934 flip-flops
(two chains of 2,967), and the floorplan made the lane 3,591.36 x 793.80 um
for an estimated 51.4% utilization with a 230 um spine left for the top.

The first placement (r02a) came out far worse than the RTL promised. The
legalizer moved cells 15.2 um on average and 303 um at most, and HPWL grew by
26%::

    average displacement       15.2 u
    max displacement          303.0 u
    delta HPWL                   26 %
    worst slack max -4.41
    tns max -2739.54

The flow had just started to give every tie load its own tie cell, and made
the 5,900 tie cells after global placement, so each one sat on its load and
the legalizer had to push its neighbours aside. Making the tie cells before
global placement (r02b) let the placer spread them.

.. list-table::
   :header-rows: 1

   * - run
     - tie cells made
     - delta HPWL
     - WNS (ns)
     - TNS (ns)
   * - r02a
     - after global placement
     - 26%
     - -4.41
     - -2739.54
   * - r02b
     - before global placement
     - 16%
     - -2.44
     - -204.98

The worst paths of r02b all start at the compare side's frame-row registers
and end in the tile summary registers through the compare stall, which gates
the whole compare pipeline::

    Startpoint: u_compare.last_frame_row[1]$_SDFF_PN1_
    Endpoint: u_compare.summary[35]$_SDFFE_PP0P_
                                        -2.440   slack (VIOLATED)

The stall is one enable net over every stage of ``rcc_compare``, so the next
fix is structural (a skid stage per compare stage, or the tile-end flag
registered a pixel ahead), not a repair setting. The legalizer's 16% HPWL
growth also points at the lane's 69% overall utilization after repair, which
we have not yet taken apart. Hold, the clock tree and routing were not run.
