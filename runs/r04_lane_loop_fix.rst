r04: lane placement without the compare-stall loop
==================================================

Commit cc88464 takes the frame restart out of the tile position's last-column
and last-row flags, which removed the combinational loop that the early
sign-off found in shift and capture. The function is unchanged (the bench
passes 17 of 17). Placed with the flow of the same commit on 8 threads::

    average displacement        9.8 u
    max displacement          412.2 u
    Design area 1972248 um^2 69% utilization.
    worst slack max -4.04
    tns max -124.12

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
   * - r02b, before the loop fix
     - -2.44
     - -204.98
   * - r04, after it
     - -4.04
     - -124.12

Fewer endpoints fail, but the worst path got longer. It is the same path as in
r02b, from the compare side's frame-row register through the tile-end compare
and the stall into the summary register, and half of its 14 ns is wire
buffers (``wire8676`` and its neighbours, ``sg13g2_buf_8`` and ``buf_16``
strung along the net). The compare logic is spread along the whole 3.6 mm
logic strip, so the stall net crosses the lane. The next run needs the
compare side kept together (a region near the lane's ports) and the stall
broken by a register stage. Hold, the clock tree and routing were not run.
The picture in the README is this run's.
