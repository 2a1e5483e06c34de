Constraints
===========

Each level has one SDC per mode for sign-off and one more for the
implementation flow. They live in ``constraints/``.

.. list-table::
   :header-rows: 1

   * - file
     - used by
   * - ``pelmo_rcc_func.sdc``, ``pelmo_rcc_shift.sdc``, ``pelmo_rcc_capture.sdc``
     - sign-off of the top, one mode each
   * - ``rcc_lane_func.sdc``, ``rcc_lane_shift.sdc``, ``rcc_lane_capture.sdc``
     - sign-off of the lane, one mode each
   * - ``pelmo_rcc_flow.sdc``, ``rcc_lane_flow.sdc``
     - synthesis, placement, clock tree and repair

Every file sets the same margins: 0.3 ns setup and 0.05 ns hold uncertainty,
5% derates on cells and nets (early 0.95, late 1.05), a fanout limit of 8
(the kit's Liberty limit) and a transition limit of 1.0 ns, which is the
default limit of the SRAM views. The SRAM inputs carry a tighter 0.6 ns limit
in their own Liberty. Every input is driven by ``sg13g2_buf_4``. Outputs of
the top see 20 fF and outputs of the lane 10 fF, since a lane drives only the
spine next to it. Port delays count from the mean clock arrival at the
registers (``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``), so
they stay right once the tree is built.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - top clocks
     - lane clock on ``clk``
   * - ``func``
     - 0
     - 0
     - ``clk_pixel`` 10 ns, ``clk_fabric`` 20 ns
     - ``clk_pixel`` 10 ns
   * - ``shift``
     - 1
     - 1
     - ``clk_shift`` 20 ns, and ``clk_shift_lane0`` to ``clk_shift_lane3``
       generated at the lane clock muxes
     - ``clk_shift`` 20 ns
   * - ``capture``
     - 1
     - 0
     - ``clk_shift`` 20 ns
     - ``clk_shift`` 20 ns

Both test controls are held by case analysis in every sign-off mode. They
change only after ``clk_shift`` has been low for a full period, so no path
from them is timed at sign-off. All clocks are propagated, so the stagger
delay line ``u_stagger`` is simply part of each lane's clock path in shift.

The lane clock muxes ``u_clock_mux_lane0`` to ``u_clock_mux_lane3`` get a
generated clock each in shift mode only. The timer does not need them to
propagate the stagger. We need them because a lane's chain ports must count
from that group's edge, and the mean arrival of ``clk_shift`` at the top is
the edge of group 0. Their registers are inside the lanes, so the top times
the lane chain ports with ``-reference_pin u_laneK/clk``, and the lane's own
view adds its insertion delay from there.

Top port budgets
----------------

The functional budgets of the streams and the AHB port are the
specification's. The rest are our own choice.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - source
   * - ``ref_valid``, ``ref_data``
     - ``clk_pixel``
     - 4.0 ns in
     - specification
   * - ``cam_valid``, ``cam_data``
     - ``clk_pixel``
     - 4.5 ns in
     - specification
   * - ``res_valid``, ``res_data``, ``sum_valid``, ``sum_data``
     - ``clk_pixel``
     - 5.0 ns out
     - specification
   * - ``ref_ready``, ``cam_ready``
     - ``clk_pixel``
     - 5.0 ns out
     - ours
   * - ``res_ready``, ``sum_ready``
     - ``clk_pixel``
     - 5.0 ns in
     - ours
   * - ``ahb_*``
     - ``clk_fabric``
     - 9 ns in, 8 ns out
     - specification
   * - ``rst_pixel_n``, ``rst_fabric_n``
     - none
     - ``set_max_delay`` of 10 and 20 ns
     - ours
   * - every port in ``shift`` and ``capture``
     - ``clk_shift`` or its lane group
     - 8 ns in, 8 ns out
     - ours

Every minimum delay is 0. The ready outputs come straight from flops, so
clock to output and the route to the north edge fit easily in half the cycle,
and the source keeps the other half to combine ready with its own valid. The
ready inputs load only the output skid buffers of the result and summary
mergers, which is no deeper than the path of the results they answer, so they
get the same 5 ns.

In the test modes the tester drives every port against ``clk_shift``. We give
it 8 ns of the 20 ns period on each side, which leaves 4 ns for any path from
an input straight to an output. A lane's chain ports (``scan_in[2k]``,
``scan_in[2k+1]``, ``scan_out[2k]`` and ``scan_out[2k+1]``) count from the
edge of group ``k + 1`` at the lane's clock pin, which comes ``k + 1``
stagger steps and the group clock's feed buffers after the ``clk_shift`` edge.
The tester therefore drives and strobes each lane's chains at times of their
own in every period, and those times move with the corner. :doc:`stagger`
(Tester) gives the windows and the part of each that holds at both corners.

Lane port budgets
-----------------

The lane's budgets are not locked. We derive them from how the top uses each
port. Every lane input is registered inside the lane and every lane output
comes from a flop, and on the top side the same holds apart from the
handshakes, where the merger's ready to a lane is formed from that lane's
valid in the same cycle. The chain is lane flop, lane output, top logic,
lane input, lane flop, all in 10 ns.

.. code-block:: text

   lane output from a flop      clock to output and route to the pin   2.7 ns
   setup uncertainty                                                   0.3 ns
   top: route and merger logic, ready back to the lane                 about 2 ns
   lane input to its register                                          3.7 ns (with 0.3 ns uncertainty)

   output delay   10 - 3.0 = 7.0 ns
   input delay    10 - 4.0 = 6.0 ns

``tbl_rdata`` leaves the lane straight from the six SRAM capture flops and
feeds the in-flight compare and select of the refit engine, which must finish
in one cycle. The capture flops stand at the SRAM pins, about 270 µm from the
lane's port edge, so the lane needs only clock to output and that route. We
give the lane 2.5 ns and the top 7.5 ns.

.. code-block:: text

   lane   clock to output 0.5 ns, about 270 µm of buffered route 0.5 ns,
          uncertainty 0.3 ns                                   1.3 of 2.5 ns
   top    route into the spine, select over 15 in-flight entries      7.5 ns

``rst_n`` comes from one register stage in the top and reaches every flop of
the lane through a synchronous reset tree of some 5,900 sinks along a
4.0 mm lane, so the lane gets most of the cycle and the top 3.0 ns for clock
to output and the route to the lane's root end.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (``clk_pixel``)
     - ``shift``, ``capture`` (``clk_shift``)
   * - ``rst_n``
     - 3.0 ns in
     - 12 ns in
   * - every other input, ``scan_in`` included
     - 6.0 ns in
     - 12 ns in
   * - every output but ``tbl_rdata``, ``scan_out`` included
     - 7.0 ns out
     - 14 ns out
   * - ``tbl_rdata``
     - 7.5 ns out
     - 14 ns out

The test-mode budgets keep the functional split at the 20 ns period. At the
top a chain input then has 8 ns at the tester, about 2 ns of route from the
west edge to the lane ports near the die centre, and 8 ns in the lane.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - file
     - exception
     - reason
   * - every mode SDC
     - case analysis on ``test_mode`` and ``scan_en``
     - the mode itself
   * - ``pelmo_rcc_func.sdc``
     - case analysis 0 on ``scan_in``
     - the tester does not drive the chains in functional operation, and the
       chain heads ignore SCD while ``scan_en`` is 0
   * - ``pelmo_rcc_func.sdc``
     - ``set_max_delay`` -ignore_clock_latency of 10 ns from
       ``rst_pixel_n`` and 20 ns from ``rst_fabric_n``, with
       ``set_false_path -hold``
     - both resets are asynchronous and enter through synchronizers. One
       period of the receiving clock makes each act within a cycle of its
       edge
   * - ``pelmo_rcc_func.sdc``
     - ``set_max_delay`` -ignore_clock_latency of 10 ns from ``clk_fabric``
       to ``clk_pixel`` and 20 ns back, with ``set_false_path -hold``
     - the AHB crossing (see below)
   * - ``pelmo_rcc_func.sdc``
     - ``set_false_path`` to ``scan_out``
     - no receiver samples it in functional operation, and after stitching
       it follows the last flop of its chain, whichever clock that has
   * - ``pelmo_rcc_shift.sdc``
     - ``set_false_path`` between ``clk_shift`` and ``clk_shift_lane*``,
       both ways
     - the functional paths between groups (see Shift stagger)

The AHB crossing is a four-phase handshake. The fabric side loads the held
command (``held_write``, ``held_table``, ``held_index``, ``held_wdata``) and
raises ``req``, and the pixel side reads the command only after
``u_req_sync``, two edges later at the earliest. With every path bounded to
one pixel period from its launch, the held words have settled by the edge
that first uses them. The way back works the same with ``pixel_ack``,
``pixel_rdata`` and 20 ns. We never use clock groups between ``clk_pixel``
and ``clk_fabric``, because they would remove the bound.

Shift stagger
-------------

In shift the lane groups clock 1 to 4 steps after the top, so the functional
paths between the top and the lanes would show hold misses of up to 16 ns.
The mergers and seams are registered in the top, so no path runs from one
lane straight to another. An earlier merger formed one lane's ready from its
partner lane's valid in the same cycle, and the shift constraints then also cut
the paths between every two lane clocks. The early run found that those
matched no path once the handshakes were registered, and they were removed.
The flow uses the kit's ``sg13g2_sdfrbpq`` scan flop, whose D setup and hold
checks carry no condition on SCE, so case analysis on ``scan_en`` cannot
remove them. A structural cut would need a separate mux cell in front of
each of some 5,600 flops in a lane, about 100,000 µm², which is more than
the lane has left. We cut these paths by
false paths between the top's group and the lane groups in ``pelmo_rcc_shift.sdc`` instead. They are false
because:

- ``scan_en`` is 1 at the SCE pin of every scan flop (the flow connects them
  all to the port), so every flop loads SCD and ignores D.
- The clock gates take ``scan_en`` as their test enable, so they are open
  whatever their enable input does.
- Chains are stitched inside one level each (chains 8 and 9 in the top, two
  chains in each lane), so no Q to SCD link runs between groups.
- Every lane input is registered in the lane, and the ports that are not are
  the clock, ``test_mode`` and ``scan_en`` (held by case analysis) and
  ``scan_in``, which stays in its group.

Paths that stay timed in shift are every chain inside a group and each chain
port against its own group's clock. Inside the lane all flops are one group,
so the lane's shift mode needs no exception. The check below tests these
reasons on the netlists, where a chain link between groups would show up as a
scan data pin and an input that is not registered as some other endpoint.
How the delay line is built and placed, and what the stagger measures, is in
:doc:`stagger`.

Checking the false paths
------------------------

The shift false paths cut paths between clocks of one source, since the lane
groups are ``clk_shift`` delayed in ``u_stagger``. The false path to
``scan_out`` in ``func`` is inside ``clk_pixel`` too, because most chain ends
are pixel flops. A cut inside one clock hides real paths if its reason is
wrong, so we check both on the final netlists with
``scripts/check_exceptions.py``.

The check links the top's ``6_final.v`` with the lane's ``6_final.v`` in all
four lane instances, reads the kit's slow Liberty and the mode's SDC with the
exceptions taken out, and lists every endpoint that a path covered by one of
them reaches, for setup or hold. Each endpoint's cell is then looked up in the
Liberty, and it passes in only two cases:

- a scan flop's D pin whose scan enable (the pin of type
  ``test_scan_enable``) is at logic 1 under the mode's case analysis, and
  whose ``next_state`` does not depend on D while that pin is 1
- a clock gate's enable pin (``clock_gate_enable_pin``) whose test enable
  (``clock_gate_test_pin``) is at 1, and whose state table gives the same
  state for both values of the enable while it is

Any other endpoint fails the check and is named: an output port, an SRAM
pin, a flop without scan, a clear pin, a scan data pin, a latch, or a scan
flop or clock gate whose enable is not at 1. Parasitics are not read,
because they do not change which endpoints a path reaches, and no slack is
given. Note that a path that another exception of the same file also
removes is not counted against the one taken out.

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
   * - ``make check-exceptions``
     - the shift false paths, and in ``func`` the false path to
       ``scan_out`` and the ``-hold`` false paths from the reset ports.
       Reports go to ``build/checks/exceptions/shift`` and ``func``
       (``summary.txt``, and the full list in ``endpoints.tsv``).
   * - ``make check-exceptions-selftest``
     - the cases in ``tests/cases/check-exceptions``: a clean lane that must
       pass, a lane whose input also reaches a plain flop, an SRAM address
       pin and a scan data pin, the clean lane with ``scan_en`` left free,
       and an exception that the SDC does not hold

The figures below come from ``make check-exceptions`` on the final netlists
of both levels of run r34. Both runs passed, in about a minute each and
under 2 GB. The same figures came from the top's netlists after global
placement and after global route, written by ``write_verilog``.

.. list-table::
   :header-rows: 1

   * - false path
     - class
     - top
     - each lane
     - total
   * - ``clk_shift`` to ``clk_shift_lane*``
     - scan flop D, scan enable at 1
     - 0
     - 5,687
     - 22,748
   * - ``clk_shift`` to ``clk_shift_lane*``
     - clock gate enable, test enable at 1
     - 0
     - 102
     - 408
   * - ``clk_shift_lane*`` to ``clk_shift``
     - scan flop D, scan enable at 1
     - 2,297
     - 0
     - 2,297

The worst path into every lane endpoint starts at ``rst_pixel_n``, which the
test-mode bypass carries to the synchronous reset of every lane flop. The
top's endpoints are the registers of the refit engine, the seam router, the
distributor and the mergers that take lane outputs. In ``func`` the false
path to ``scan_out`` removes no path, because every ``scan_out`` is at 0
under case analysis.

The ``func`` run also takes out the ``-hold`` false paths from
``rst_pixel_n`` and ``rst_fabric_n``. Neither port has an input delay in
``func``, so no hold path starts at them and the check finds nothing to cut.
Their bound is the ``set_max_delay`` alone.

The remaining exceptions inside one clock are in the flow SDCs. There
``test_mode`` and ``scan_en`` are free, so no endpoint could pass the check,
and the reasons rest on how the tester drives the test controls, which the
netlist cannot show.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - file
     - exception
     - why it holds
   * - ``pelmo_rcc_flow.sdc``, ``rcc_lane_flow.sdc``
     - ``set_false_path`` from ``test_mode`` to ``scan_out``
     - ``test_mode`` is held by case analysis in every sign-off mode and
       changes only after ``clk_shift`` has been low for a full period, so no
       sign-off mode has this path
   * - ``pelmo_rcc_flow.sdc``
     - ``set_false_path -setup`` from ``test_mode``
     - the same reason. Its hold paths stay timed, for repair.
   * - ``pelmo_rcc_flow.sdc``
     - ``set_false_path -hold`` from ``rst_pixel_n`` and ``rst_fabric_n`` to
       ``clk_pixel`` and ``clk_fabric``
     - both ports are asynchronous and enter through synchronizers in
       functional operation, as in ``func``. In ``shift`` and ``capture`` they
       are tester inputs on ``clk_shift``, and the flow SDC gives them the
       same minimum ``clk_shift`` input delay, so that their hold paths in
       those modes get repair. The maximum is left out: counted into the
       resets' ``set_max_delay`` bounds it made a path that no sign-off mode
       has (-11.15 ns from ``rst_pixel_n`` in r45's first top build). r44, with hold false from both ports against every
       clock, left -0.120 ns at ``rst_pixel_n`` and a removal of -0.076 ns at
       ``rst_fabric_n`` in those modes at fast.

The AHB crossing bounds are between ``clk_fabric`` and ``clk_pixel``, which
are asynchronous, and the clock groups of the flow SDCs keep apart clocks
that never run together, so neither is inside one clock. The lane's sign-off
modes and the top's ``capture`` have no false path.

Flow constraints
----------------

The flow SDCs time functional and scan timing together, with ``test_mode`` and
``scan_en`` left free so that the shift paths get their hold repair. Both
clocks reach the same registers through the clock muxes, so the functional
clocks and ``clk_shift`` are logically exclusive groups. The AHB crossing and
the resets keep the same bounds as in ``func``.

In the top flow SDC the stagger select pins are held at 0. With ``scan_en``
free, both the plain and the delayed clock would reach each lane, and the
timer would pair the earliest with the latest. The lane chain ports count
from the lane clock pin either way, so their hold repair carries over to the
staggered shift at sign-off.

The views of the lane for the top must be written from an SDC without the
clock's driving cell, because the timing model counts it into every arc.

Status
------

Both levels have been through whole sign-off runs in every mode on their
routed databases, the latest in r33, where the checks ``sdc``,
``constrained`` and ``exceptions`` passed at both levels. Slack is open at
both levels, and so is the top's port-register skew on ``clk_shift`` in the
test modes (see :doc:`integration`, What is not signed off).
