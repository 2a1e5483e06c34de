r35: power by class, drop by layer and tap currents
====================================================

``scripts/ir_split.py`` (drop by layer and power by class) and
``scripts/tap_currents.py`` (each supply tap's current) ran on the output of
``check_ir.py`` for r35's final databases (``make check-ir``, the figures of
the r35 record: shift 2.35% and 2.40% at 1.25 times), at commit 9171d89's
scripts with ``tap_currents.py`` added. The power by class is for the shift
workload only: the functional workload's power comes from sign-off's power
table, which has no classes. The full outputs stay in ``build/checks/ir/split/``
and ``build/checks/ir/taps/``.

Power by class in shift (typical corner, 1.20 V, 25 C; before the 1.25 scaling)::

    rcc_lane shift
      power by class, mW (the session's report_power; Clock is the clock network, Macro the SRAMs or lanes):
        clock tree         14.14
        flops              26.48
        combinational      96.48
        macros              2.18
        total             139.29
      VDD: worst cell _141290_ at (3428.1, 79.8), 4.55 mV at its pin
        above it: TopMetal2 none within 80 um, TopMetal1 0.00 mV (37 um off), Metal5 0.12 mV (33 um off), Metal4 0.97 mV (37 um off), Metal1 4.55 mV
    pelmo_rcc shift
      power by class, mW (the session's report_power; Clock is the clock network, Macro the SRAMs or lanes):
        clock tree          7.70
        flops              18.38
        combinational     143.78
        macros              0.00
        total             169.85
        own cells 169.85 mW; the four lanes as analysed 557.14 mW
      VDD: worst cell max_cap5342 at (3789.6, 1076.8), 22.59 mV at its pin
        above it: TopMetal2 7.33 mV (35 um off), TopMetal1 8.14 mV (25 um off), Metal5 8.83 mV (25 um off), Metal4 11.88 mV (25 um off), Metal1 22.59 mV
        lane pins: u_lane0 4.28 mV, u_lane1 4.43 mV, u_lane2 4.33 mV, u_lane3 4.49 mV

      SRAM enables in shift: 42 pins (MEN, REN, WEN of every port, BIST included), all held at 0
      SRAM power in shift: u_bank0.u_macro 0.451, u_bank1.u_macro 0.451, u_bank2.u_macro 0.451, u_line_buffer.u_macro 0.823 mW (OpenSTA keeps a propagated duty on the held enables)

Drop by layer at the top's worst VDD cell in shift, and along its path from
the nearest tap (mV, before the 1.25 scaling)::

        path from the tap at (4024, 1992), 30 um wide: along the edge on TopMetal2, then north-south at x 3790
          x  4024.0 y  1991.7  TopMetal2 0.00
          x  3994.7 y  1991.7  TopMetal2 0.28
          x  3965.4 y  1991.7  TopMetal2 0.63
          x  3936.1 y  1991.7  TopMetal2 1.04
          x  3906.8 y  1991.7  TopMetal2 1.24
          x  3877.5 y  1991.7  TopMetal2 1.54
          x  3848.2 y  1991.7  TopMetal2 1.78
          x  3818.9 y  1991.7  TopMetal2 1.97
          x  3789.6 y  1991.7  TopMetal2 2.19
          x  3789.6 y  1877.4  TopMetal2 2.71  TopMetal1 2.79  Metal1 -
          x  3789.6 y  1763.0  TopMetal2 3.24  TopMetal1 3.30  Metal1 -
          x  3789.6 y  1648.6  TopMetal2 4.17  TopMetal1 4.27  Metal1 -
          x  3789.6 y  1534.3  TopMetal2 4.21  TopMetal1 4.20  Metal1 -
          x  3789.6 y  1419.9  TopMetal2 4.23  TopMetal1 4.23  Metal1 -
          x  3789.6 y  1305.5  TopMetal2 4.25  TopMetal1 4.24  Metal1 -
          x  3789.6 y  1191.2  TopMetal2 7.77  TopMetal1 7.79  Metal1 8.55
          x  3789.6 y  1076.8  TopMetal2 7.33  TopMetal1 8.14  Metal1 22.59
      VSS: worst cell _71938_ at (3936.5, 1126.3), 23.01 mV at its pin
        above it: TopMetal2 7.22 mV (49 um off), TopMetal1 7.47 mV (32 um off), Metal5 8.05 mV (32 um off), Metal4 10.58 mV (32 um off), Metal1 23.01 mV
        lane pins: u_lane0 4.57 mV, u_lane1 4.37 mV, u_lane2 4.59 mV, u_lane3 4.39 mV

Of the 22.59 mV at ``max_cap5342``, 7.3 mV is on TopMetal2 and 0.8 mV more on
TopMetal1 above it; 3.7 mV lies between TopMetal1 and Metal4 and 10.7 mV
between Metal4 and the cell's Metal1 pin. The miss is local to the spine's
lower grid (Metal1 rails and the via stacks down to them), under the top's
143.8 mW of combinational logic in shift, not in the straps or the taps.
The lane's own worst cell drops 4.55 mV, nearly all of it on its Metal1 row.

Each tap's current, from the solver's branch currents (the branches that
leave the tap's square on TopMetal2), before the 1.25 scaling. The taps of a
rail add up to the workload's power over 1.20 V, which the script checks to
2%::

    functional: 180.57 mW in the solver (the workload's power as check_ir.py solves it, before its 1.25 scaling; currents scale alike)
      VDD: taps 150.5 mA in all, power over 1.20 V 150.5 mA
        tap at (1341, 1991.74) um, 30 um square:   26.02 mA (17.3%), 21 branches
        tap at (4024, 1991.74) um, 30 um square:   20.03 mA (13.3%), 2 branches
        tap at (6706, 1991.74) um, 30 um square:   24.77 mA (16.5%), 32 branches
        tap at (1341, 67.34) um, 30 um square:   29.32 mA (19.5%), 21 branches
        tap at (4024, 67.34) um, 30 um square:   22.37 mA (14.9%), 2 branches
        tap at (6706, 67.34) um, 30 um square:   27.97 mA (18.6%), 32 branches
      VSS: taps 150.5 mA in all, power over 1.20 V 150.5 mA
        tap at (1341, 1943.63) um, 30 um square:   30.23 mA (20.1%), 19 branches
        tap at (4024, 1943.63) um, 30 um square:   20.41 mA (13.6%), 2 branches
        tap at (6706, 1943.63) um, 30 um square:   29.38 mA (19.5%), 23 branches
        tap at (1341, 19.23) um, 30 um square:   26.39 mA (17.5%), 19 branches
        tap at (4024, 19.23) um, 30 um square:   18.46 mA (12.3%), 2 branches
        tap at (6706, 19.23) um, 30 um square:   25.64 mA (17.0%), 23 branches
    shift: 726.99 mW in the solver (the workload's power as check_ir.py solves it, before its 1.25 scaling; currents scale alike)
      VDD: taps 605.8 mA in all, power over 1.20 V 605.8 mA
        tap at (1341, 1991.74) um, 30 um square:  102.89 mA (17.0%), 21 branches
        tap at (4024, 1991.74) um, 30 um square:   79.60 mA (13.1%), 2 branches
        tap at (6706, 1991.74) um, 30 um square:   98.99 mA (16.3%), 32 branches
        tap at (1341, 67.34) um, 30 um square:  119.01 mA (19.6%), 21 branches
        tap at (4024, 67.34) um, 30 um square:   91.13 mA (15.0%), 2 branches
        tap at (6706, 67.34) um, 30 um square:  114.20 mA (18.9%), 32 branches
      VSS: taps 605.8 mA in all, power over 1.20 V 605.8 mA
        tap at (1341, 1943.63) um, 30 um square:  121.94 mA (20.1%), 19 branches
        tap at (4024, 1943.63) um, 30 um square:   82.80 mA (13.7%), 2 branches
        tap at (6706, 1943.63) um, 30 um square:  119.72 mA (19.8%), 23 branches
        tap at (1341, 19.23) um, 30 um square:  104.94 mA (17.3%), 19 branches
        tap at (4024, 19.23) um, 30 um square:   73.71 mA (12.2%), 2 branches
        tap at (6706, 19.23) um, 30 um square:  102.73 mA (17.0%), 23 branches

At 1.25 times the heavier workload the largest tap carries 152 mA (VSS, the
north-west tap at 121.94 mA in shift). The middle taps carry least (12 to
15%): each meets its strap in two branches, where the outer taps meet 19 to
32. ``make tap-currents-selftest`` sees the script fail on a tap list whose
middle north VDD tap is moved 100 um off its square (143.9 mA summed against
150.5 mA).
