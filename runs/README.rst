Runs
====

One row a run that decided something. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.3 ns setup uncertainty, from the placement estimate
unless the stage says otherwise. Hold, overflow and DRC need a clock tree and
routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL / flow commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um²)
   * - r00
     - rcc_lane
     - before 28868ce
     - placement, no setup repair
     - -6.42
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - r01
     - rcc_lane
     - 28868ce / ff3bff3
     - placement with setup repair
     - -2.61
     - -219.93
     - not run
     - not run
     - not run
     - 847,904
