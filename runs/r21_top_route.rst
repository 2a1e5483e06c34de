r20 and r21: the top's detailed route
=====================================

Run r20 took the top of commit c014acc, with the lane pins open in the
abstract, through detailed route at six threads. Run r21 rebuilt it from
synthesis with three changes, each from r20's reports: the refit update with
its own factor register in front of each multiplier (commit 6e1bcd9), delay
cells on the fabric mux's ``clk_shift`` input after the tree, and a placement
density of 0.50 in place of 0.60 (commit ff2699f). r21 ran at six threads to
global route and at twelve from there.

Clock tree and repair
---------------------

In the test modes ``clk_shift`` reached the fabric registers 3.4 ns before the
pixel registers, so hold repair in r20 worked on capture paths between the two
trees and put delay cells on the AHB words, which are also functional crossings
(``held_index`` to ``u_refit.table_location``, -2.49 ns against their 10 ns
bound, with 3.4 ns of ``dlygate4sd3`` cells on it). The repair step now
balances the two trees first::

    test clock balance: clk_fabric 3.423 ns before clk_pixel, 0 delay cells
    ...
    test clock balance: clk_fabric -0.160 ns before clk_pixel, 6 delay cells

.. list-table::
   :header-rows: 1

   * - after the tree and repair (estimate)
     - r20
     - r21
   * - setup, slow
     - -2.55 ns, TNS -605.70 ns
     - -4.10 ns, TNS -383.93 ns
   * - hold, fast
     - -1.57 ns, TNS -52.0 ns
     - -0.03 ns, TNS -0.07 ns
   * - worst setup path
     - ``u_refit.update_cycle`` to the store (``tbl_wdata``)
     - the refit prediction, factor register to factor register

The update path is gone from the worst paths. The prediction (five products,
their sum, the error and the factor select) is now the worst, at -4.10 ns,
with a chain of seventeen ``rebuffer`` cells of size 1 that setup repair strung
on it, and -6.36 ns on the global-route estimate. Synthesized alone with the
slow Liberty and no wires the whole engine had +0.84 ns, so the loss is in
placement: the engine's cells spread along about 3.5 mm of the spine
(r20), pulled by the samples and table words of four lanes. Either a fence
for ``u_refit`` at the centre or a register between the sum and the error is
needed, and RTL freeze waits for that choice.

Route
-----

.. list-table::
   :header-rows: 1

   * - global route
     - r20
     - r21
   * - gcells over capacity
     - 168,536
     - 192,028
   * - Metal3 usage
     - 91.2%
     - 100.6%
   * - detailed route, violations after each round
     - 836,242, 400,590, 444,956
     - 837,556, 429,203

The lower density did not relieve the spine, and global placement at 0.50
diverged once and went back to its state at an overflow of 0.149. Of the
30,731 violations that the router's report lists (it stops at 10,000 of a
kind), 27,820 lie over the lanes between x 2,000 and 5,000 um, on TopMetal1 and
TopVia1, and nearly all the rest in the spine at the same x. Every net between the top's logic and the lanes' 4,248 pins runs in the
317.52 um spine on Metal3 and Metal5, and near the centre the router also took
TopMetal1 over the lanes into the lanes' own straps. This is a floorplan
problem: the lane pins spread along the whole 3.7 mm edge (``pins.tcl``) while
the plan puts them near the root ends, and the spine is the only horizontal
channel. The next step is to gather each lane's pins where its top logic sits,
or to make the spine taller, which 52% utilization and 4:1 allow with longer,
lower lanes (see the README).

The ECO stage found 133 antenna nets and inserted 214 diodes in its first
repair round, then ran single-threaded in the next one for over 55 minutes on
the 429,203-violation route and was stopped. The top has no final database,
GDS, netlist or SPEF at this commit, so neither its whole sign-off nor the
project's checks across both levels ran.
