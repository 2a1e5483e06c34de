Function sign-off at commit cc88464
===================================

The CI command (``make ci``) was run on a clean clone of commit cc88464 with
an empty HOME. Its function step is ``signoff run signoff/pelmo_rcc.toml
--only lock,design,bench,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 179 s
    PASS  mutants      2 of 2 items passed, 973 s
    SIGNOFF PARTIAL pelmo_rcc (not signed off): 4 passed; not run: coverage, ...
    ci: 6 passed, 0 failed

The workload run prints ``FIGURE cycles_per_kpixel 500`` (limit 750). The
mutation draw (``mutants/mutants.csv`` of that run) caught 26 of 30 mutants of
the main draw (23 failed a run, 3 hung it; 26 needed) and 19 of 20 control
mutants (3 more were proved equivalent and replaced). The survivors are a
tile-state clock gate's inverted clock and a stagger delay tap (neither shows
at the ports, since the entry is re-read before use and the stagger acts only
in shift), ``u_lane0.row[8]`` inverted and a blur FIFO entry enable stuck at
1, which were not analysed, and in the control draw the AHB slave's ``clean``
flag inverted, which only shortens the pause after an access that a pixel
reset has already ended with ERROR. The whole CI run took 21 minutes
on a machine that was also running two placements.

The lane's early sign-off on its global placement passed ``sdc`` (32 of 32),
``constrained`` (26 of 26) and ``exceptions`` (3 of 3) in func, shift and
capture. It had failed one commit earlier on a combinational loop through the
compare stall, seen only in shift and capture (``loops/shift``: 3 arcs at
which the timer cuts a loop), which commit cc88464 removed in the RTL.
Coverage, gate-level simulation and every layout check were not run.
