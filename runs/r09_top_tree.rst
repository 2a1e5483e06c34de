r09 and r11: top placement and clock tree
=========================================

With the registered refit inputs (commit 57b10b4) the top's own cells filled 89%
of the 219 um spine after design repair (r07, 883,397 of 996,933 um²), and
detailed placement had failed on 108 cells at the old RTL. The lane was made
longer and lower for a 330 um spine, which gave a spine of 317.52 um. In r09
the top's cells take about 35% of it (0.83 mm² of 2.35 mm²) after setup repair
at placement, and legalization moved no cell.

Placed timing is far from met: -9.42 ns WNS and -22,234 ns TNS at the slow
corner. Among the paths the report lists, the worst clk_pixel ones reach
``u_refit.s_mean`` (-3.14 ns); the path behind the -9.42 ns was not read.

The tree builder needed three changes at the top. ``clk_shift`` is deleted for
it as in the lane (CTS-0114), the dont_touch of the clock muxes is lifted while
it rewires their inputs (ODB-0370), and ``-no_insertion_delay`` stops it from
balancing ``clk_pixel`` across the lane and top mux outputs, where it crashed
(ORD-2018). After the tree (r11) the top's registers see ``clk_pixel`` at about
3.45 ns and the lane clock pins at 0.90 ns, which with the lanes' own 2.44 ns
puts the lanes' registers near the top's. Repair then left -15.83 ns WNS and
-18,319 ns TNS on the placement estimate, with hold met at +0.05 ns::

    Clock clk_pixel
       3.45 source latency seam_hi_in_data[62]$_SDFF_PN0_/CLK ^
      -0.90 target latency u_lane0/clk ^

The paths behind these figures were not taken apart in this run, and the
top's global and detailed route had not finished.
