Physical flow
=============

pelmo-rcc is built as two levels on IHP SG13G2: the lane partition ``rcc_lane``,
hardened once and placed four times, and the top ``pelmo_rcc``, which holds the
four lanes and its own logic in the spine between them. A small Tcl library runs
Yosys and OpenROAD stage by stage, and make drives it. Every stage saves its result
in ``build/<block>/``, so a change reruns only the stages whose inputs changed.
The common scripts are in ``flow/lib/``, and each level keeps its settings and
its own steps in ``flow/rcc_lane/`` or ``flow/pelmo_rcc/``.

Running it
----------

The flow reads the RTL in ``rtl/`` (``rcc_pkg.sv`` first) and the flow constraints
``constraints/<block>_flow.sdc``. From the repository root::

    make -f flow/flow.mk BLOCK=rcc_lane place   # also: make lane-place, which CI runs
    make -f flow/flow.mk BLOCK=pelmo_rcc place  # also: make top-place
    make levels                                 # both levels to GDS, the lane's views
    make signoff                                # both levels built and signed off

The top's floorplan first remakes the lane's abstract and timing views in
``build/rcc_lane/``, which takes the lane through its final stage.
``LANE_REBUILD=0`` takes the lane's views as they stand, as ``make levels`` and
``make signoff`` do once the lane is built. ``RTL_DIR`` points the flow at
another RTL folder and ``NUM_THREADS`` (8) sets the threads of every OpenROAD
run. Logs are in ``build/<block>/logs/``, and ``clean_block`` deletes a level's
databases, netlists and hashes.

A stage is redone when the content of its inputs changes, not their dates. Each
stage has a hash file in ``build/<block>/hash/`` holding the sha256 of its scripts,
its settings, the constraints and the result of the stage before, and at the
top the lane's abstract (floorplan) and timing views (every stage from place
to final but detailed route). Make rewrites the hash file only when that sum changes, and the
stage depends on the hash file. Touching a file therefore reruns nothing, and a
synthesis that gives the same netlist again leaves the floorplan alone.

The timing views must each be written in a session of their own. Three view
sessions started together once wrote the slow corner's numbers into all three
files, so the makefile runs its stages one after another (``.NOTPARALLEL``).

The floorplan is checked against its targets with::

    openroad -python -exit scripts/check_floorplan.py --levels rcc_lane,pelmo_rcc

It reads the stitched databases (``3_1_gpl.odb``) and the block settings, prints
each figure and exits with 1 on a miss. Expected values can be given on its
command line (``--lane-utilization``, ``--outline-ratio``, ``--max-channel``).
The settings themselves are held to the specification's values as well (52%
utilization, 4:1, a channel of at most 40 µm, chains of at most 3,000 flops and
the lane orientations of the floorplan table), so a looser setting is a miss
and not a new target. ``--flow-dir``, ``--lane-sync`` and ``--top-sync`` point
the check at other settings and synchronizer lists.

``make -f tests/tests.mk check-floorplan-selftest`` runs the check on a small
lane and top that meet every target, and on copies with one fault each: an SRAM
mirrored, a lane turned, a lane pin and a result pin on the north edge, a chain
of 3,001 flops, a chain that ends on a synchronizer, the lane routed to
TopMetal1, a chain limit of 3,500, a lane orientation setting that disagrees
with the floorplan table, and a missing database, synchronizer list or chain
setting. Each case must fail with its own message and no other miss. The
databases are built by ``tests/cases/check_floorplan/case.py`` and the bad
settings are the flow's own with one line changed. CI runs it after the check.

Stages
------

``flow/flow.mk`` runs the stages in this order. The ``floorplan`` and ``pdn``
targets both end at ``2_floorplan.odb``, and the abstract needs only
``3_1_gpl.odb``.

=============  =========================  ==============================================
stage          result                     contents
=============  =========================  ==============================================
synth          ``1_synth.v``              Yosys netlist, before scan (also ``1_2_yosys.v``)
floorplan      ``2_1_floorplan.odb``      outline, macros, pins, rows, scan flops
pdn            ``2_floorplan.odb``        power grid, supply pins or taps
gpl            ``3_1_gpl.odb``            global placement, scan chains stitched
place          ``3_place.odb``            port buffers, design repair, legal rows,
                                          ``3_place.def`` and ``3_place.png``
cts            ``4_1_cts.odb``            clock tree, feed buffers (top), legal rows
               ``4_cts.odb``              test clock balance (top), repair against the
                                          propagated clocks, hold
grt            ``5_1_grt.odb``            global route, repair on its parasitics (lane),
                                          antenna diodes, filler cells
route          ``5_route.odb``            detailed route
eco            ``5_2_eco.odb``            antenna rounds (lane), the level's ``eco.tcl``
eco_timing     ``5_4_eco_timing.odb``     two rounds of slew and setup by sizing and
                                          hold, each on the extraction of the route
                                          before it
final          ``6_final.odb``            metal fill, ``6_final.v``, ``.def``, ``.sdc``,
                                          ``.spef``
gds            ``6_final.gds``            KLayout stream with cell, SRAM and lane layouts,
                                          and ``6_final.png``
abstract       ``rcc_lane.lef``           lane abstract for the top, from ``3_1_gpl.odb``
views          ``rcc_lane_<corner>.lib``  timing views, one session a corner
=============  =========================  ==============================================

The place stage writes its worst setup paths at the slow corner
(``3_place_timing_slow.txt``) and its design-rule violators
(``3_place_drv.txt``). The tree's repair step, the global route and the final
stage also write hold paths at the fast corner (for example
``4_cts_timing_fast.txt``), and the tree's repair step and the final stage the
clock skew. Detailed route writes only its violations and antennas.

Settings by level
-----------------

Each level's ``setup.tcl`` holds its settings by stage, ``clock.tcl`` those of
the tree, and the top's ``route.tcl`` its routing overrides.

==========================  ==============================  ===============================
setting                     rcc_lane                        pelmo_rcc
==========================  ==============================  ===============================
signal layers               Metal2 to Metal5                Metal2 to TopMetal1
clock layers                Metal3 to Metal5                Metal3 to TopMetal1
placement density           0.60                            0.50
global placement padding    none                            one site a side
legalizer displacement      0 0 (the default)               300 x 1000 um
rebuffer chains removed     no                              four or more cells
reserves Metal2 to Metal5   0.65, 0.5, 0.15, 0.15           0.65, 0.15, 0.15, 0.15
reserve TopMetal1           not routed                      0
global route rounds         30                              10
repair on the global route  yes                             no (``grt_repair 0``)
detailed route rounds       six (``drt_iterations 5``)      fifteen (``drt_iterations 14``)
ECO antenna rounds          up to three                     one diode a gate, then two rounds
ECO timing repair           two rounds by sizing            slew, setup, hold; then two
                            (``eco_timing``)                rounds by sizing (``eco_timing``)
port-net guides             the router's                    straight over the lanes
lanes' pin bands            --                              closed but for a column a pin
tree options                ``-apply_ndr none``             also ``-no_insertion_delay``
==========================  ==============================  ===============================

Checks that stop the flow
-------------------------

========================  =====================================================
check                     where and how
========================  =====================================================
unmatched constraint      every stage that reads the SDC: any "not found" or
                          unmatched warning fails the run
unconstrained endpoint    gpl: ``check_setup -unconstrained_endpoints -no_clock``
scan                      floorplan: a storage cell without a scan twin. gpl: a
                          chain over 3,000 flops
illegal macro             floorplan, gpl, place: each macro fixed, inside the
                          core, on the manufacturing grid, overlapping no other
unconnected supply        pdn, gpl, place, the tree's repair step, grt, eco,
                          final: every supply pin on a supply net of its kind,
                          and ``check_power_grid`` on each supply net (in
                          floorplanning mode at gpl, before the cells are legal)
supply tap                pdn (top): a tap that lies on no TopMetal2 strap of
                          its net
illegal cell placement    place, cts, grt, eco: ``check_placement``
gds                       a missing LEF or GDS file, a cell without layout, or
                          no stream written
========================  =====================================================

``check_placement`` reports the mirrored lanes at the die's south edge under
its padding rule although no cell is padded. A padding report that names the
hardened blocks alone is printed and passed on to sign-off's placement check.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and keeps the kit cells that the wrappers
instantiate (clock gates, clock muxes, the delay line). Flops are named after their
outputs (``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``), so that
equivalence can pair them. Logic is mapped with the flow's area script, which in
fact maps for delay, and the buffers that ABC inserts are removed at the start of
the floorplan. Cell counts and areas are printed there, without those buffers.
At the top the lane is a black box. Parameter overrides on the lane instances are
dropped from the top netlist with a warning, because one hardened lane serves all
four copies.

Synchronizer copies (``rcc_sync``) are listed in ``1_synth_sync.txt`` by path, so
that no scan chain ends on one of their flops. The kept wrapper cells are
listed in ``1_synth_keep.txt``, and the cell report is ``1_synth_stat.txt``.

Floorplan
---------

The floorplan stage sets the kept wrapper cells dont_touch, except the clock
gates. They come in one size, and dont_touch on them would stop the resizer
from buffering the scan enable that reaches every gate. The level's
``floorplan.tcl`` then sizes the block and places its macros and pins.

Every flop is swapped for its scan twin at the end of the stage, before the
power grid, because ``scan_replace`` crashes once the grid is built on IHP. The
swap and the stitching are the flow's own odb scripts (``flow/lib/scan.tcl``).
The shift enables and the clock gates' test enables hang on a buffer behind
``scan_en``, because the resizer cannot buffer a net that also reaches
dont_touch cells.

Lane
~~~~

The lane master is drawn in R0. Its four SRAMs stand in a row along the north
(outer) edge, flush with it, in R0 with their pins on the bottom edge facing the
logic strip. The three table banks are at the east (root) end, ``u_bank0``
nearest, and the line buffer is at the west end.

The size is derived in ``flow/rcc_lane/floorplan.tcl`` and printed at every run:

* Length from the SRAM row: three banks of 685.49 um and a line buffer of
  784.48 um make 2,840.95 um. A halo of 10 um at each side of each SRAM gives
  2,920.95 um, or 2,921.28 um on the 0.48 um site grid.
* Height from area: the synthesized cell area, plus the growth from scan flops
  (taken from the kit's cell sizes), plus 25.5% for the tree, hold buffers and
  repair, is divided by the target utilization of 52% and added to the SRAM area
  (1,056,448 um²). The height is rounded up to whole row pairs (7.56 um).
* Outline: two lanes and the channel must be four times as wide as two lanes and
  the spine are high, so 2 L + 40 = 4 (2 H + S) with L H the core area. The
  planned spine S is 540 um. The top's own cells filled 89% of a 219 um spine
  after design repair (run r07), and with the lane pins gathered at the root
  ends they crowded the middle 3 mm of a 363 um spine, where global routing
  overflowed (r24: 79,086 gcells). When the lane gets too tall for the
  outline, it is made longer, and the extra length is logic rows beyond the
  line buffer.

The 25.5% is the growth from the scan netlist to the routed block in r19
(18% was assumed before and left r19 at 54.70%). The floorplan check applies
the growth from placement to route instead (19.25%, r24) to the placed cells.
With the RTL of commit d194291 the lane is 4,003.68 x 740.88 um (98 row pairs)
at an estimated 51.4%.

Rows are cut under the SRAMs with a 10 um halo at the sides and 12 um below their
pins. The bottom row is removed as well. Its VSS rail lay on the south edge, and
the grid put no via stack on it under the gathered pins (20 of 53 straps), so the
output buffers there drew their current along 1.5 mm of Metal1 (r24: 2.83% VSS
drop at the south-east corner). The gaps between SRAMs and at the row's ends are hard placement blockages,
because logic there would sit in a dead-end channel. A band 25 um high below the
pin channel is held to half density, to leave room for the hold and delay cells
that the roughly 350 SRAM inputs need after the clock tree.

The signal pins are on the south edge, gathered at the root end and placed by
``flow/rcc_lane/pins.tcl`` in a fixed order: the table and sample buses nearest
the root, where the table banks and the top's refit engine are, then the
configuration and the streams, then the seam buses, and the test and reset
pins last. They stand one every 1.44 um (three tracks) from 20 um off the east
end westwards, on Metal2 and Metal4 in turn, and ``clk`` takes the Metal4 slot
nearest 200 um from the east end. Spread along the whole edge (r19), they
made the top's global route carry each lane net up to 3.7 mm along the spine
(r21: 192,028 gcells over capacity). Held to the east end at about 0.5 um a
pin, the 1,060 pins overflowed the lane's own global routing along the edge,
and the pin placer piled them up at the west end of their range. The pins are
placed again in global placement, once the grid exists, and then keep 1 um
clear of every via stack that a TopMetal1 strap drops to the Metal1 rail
(r14: 47 Metal2 pins shorted to a supply).

Top
~~~

The die is two lanes and a channel of at most 40 um wide and a quarter of that
high, rounded to row pairs. The lanes sit in the corners, mirrored so that every
root end faces the centre and every port edge faces the spine:

=========  ===========  ===========
instance   orientation  corner
=========  ===========  ===========
u_lane0    R0           north-west
u_lane2    MY           north-east
u_lane1    MX           south-west
u_lane3    R180         south-east
=========  ===========  ===========

With the lane of 4,003.68 x 740.88 um this gives 8,047.20 x 2,010.96 um
(4.002:1, 16.18 mm²), a channel of 39.84 um and a spine of 529.20 um. The
spine's outermost rows are removed, one micron from each lane, because their
VSS rail lay inside the lane abstract's Metal1 obstruction and got vias only in
the channel (r24: 50.6% VSS drop at the spine's west end). The channel has no rows and a placement
blockage, so it carries wires only. The 32 cells of ``u_stagger`` are fixed by
script at the west end of the spine, next to the clock and test pins.

The reference and camera pins and ``clk_pixel`` are on the north edge and the
result and summary pins on the south edge, all on TopMetal1 tracks between the
lanes' straps around the centre. They are placed by the script, because the
pin placer finds no slots over a hardened block. The top's TopMetal1 tracks
take the layer's rule, 1.64 um wires at 1.64 um spacing, so a pitch of 3.28 um,
and a pin keeps 1.64 um from a lane strap. Up to r27 the top kept the
platform's 2.28 um pitch, which puts two wires on neighbouring tracks in
violation, and the pins stood on every such track and 0.18 um from the
straps: r27's detailed route left 8,951 TopMetal1 shorts and 2,609 spacing
faults over the lanes, and its global route 9,600 gcells over capacity there.

The pins now stand on every other track, and the gcell column of each pin
stays clear of every lane strap. The global router's gcells are 7.2 um
(15 Metal2 tracks) from the die's origin, and such a column holds two or three
TopMetal1 tracks. With a pin on every track (r29) the nets of the third pin in
a gcell turned sideways over the lanes at the die's edge, where no horizontal
layer is free (846 of r29's 7,446 gcells over capacity lay in the lanes'
outermost 60 um). A pin in a column that a strap mostly covers (three in r34)
starts its net with such a turn as well. The AHB, clock, reset and test pins are on
the west edge of the spine, placed by the pin placer on Metal3, Metal4 and
Metal5.

The global router takes a hardened block's obstruction on one layer as a
blockage of the layer above it as well. With the lane abstract's Metal5
obstruction it gave TopMetal1 no capacity over the lanes, so in r27 and r28
the north and south port nets crossed the lanes on blocked layers (r28:
159,871 TopMetal1 resources on the whole die, 5% used, 14,896 gcells over
capacity). A one-net trial with the lane's abstract gave 46,708 TopMetal1
resources with the Metal5 obstruction and 157,786 without it, with a Metal5
obstruction of the top's own in its place blocking Metal5 as before. So the top
reads the abstract without its Metal5 obstruction (``block_route_view`` in
``flow/lib/common.tcl``, written to ``build/pelmo_rcc/rcc_lane_route.lef``),
and its floorplan puts the shape back over each lane as an obstruction of the
top, which the routers take on Metal5 alone. The hand-off abstract keeps its
obstruction. The final stage swaps the lanes back onto it (see Final, fill
and GDS).

Power grid
----------

The pdn stage builds the level's grid with pdngen and keeps only the shapes on
the supply pin layer as supply pins, since rails that end on the die edge come
out as pin shapes too.

Lane
~~~~

The lane grid has Metal1 rails, Metal5 straps across the SRAMs (a macro grid that
crosses their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins) and TopMetal1
straps, which are the lane's supply pins: 8 um pairs every 45.36 um, and over the
last 983 um at the root end, where the top's stream and result nets cross, 15 um
pairs every 75.6 um (thirteen, set in ``flow/rcc_lane/pdn.tcl``). Every strap
has a via stack of seven columns to each Metal1 rail, and the pins keep 1 um
clear of those stacks. The specification (Power grid) derives the sizes.

Top
~~~

The top's grid is read from the lanes' pins. In every gap between the lanes'
8 um pairs runs a 6 um TopMetal1 pair of the top's over the whole height of the die. Over the
corridor the top's 15 um straps lie on the lanes' own, and pdngen keeps only
their part in the spine, because a strap that overlaps a lane's pin is cut back
to where it does not; the corridor's tracks thus stay free for the stream and
result nets. Up to r34 the top's 3 um straps ran over the corridor beside the
lanes' straps, and 44 of its 199 north and south pins stood on or beside them.
TopMetal2 carries power only, in 30 um horizontal straps over the whole die at
a half pitch of one eleventh of the spine's height, joined to the lanes'
TopMetal1 pins by a macro grid. The via stacks from Metal1 to TopMetal1 have
seven columns, as in the lane, because stacks across a strap's whole width
took about a fifth of the Metal2 and Metal4 resources in a global-route trial
on r34's tree database.

Each rail is fed at three taps on the north edge and three on the south edge, at a sixth,
a half and five sixths of the width, each a 30 um square on its outermost
TopMetal2 strap. The taps are listed in ``flow/pelmo_rcc/taps.csv``, written by
``scripts/check_ir.py --write-taps``. The power grid stage makes them the top's
only supply pins and fails if a tap misses its strap, and sign-off's
``power.sources`` name the same points.

Placement
---------

Global placement (``flow/lib/global_place.tcl``) first gives every load of the
tie nets a tie cell of its own, so that the placer spreads them
and the asynchronous reset pins that synthesis ties high stay out of the slew
repair. The lane then places its cells with the pins left out, places its pins
again clear of the via stacks, and places the cells once more.

The lane is placed without the site of padding on each side that the top's
global placement gives its cells. With the padding the lane's cells took 84%
of its free rows, which overrode the density target, the middle of the strip
under the SRAMs filled to 88% after the tree, and global routing left 6,072
gcells over capacity (r26). Without it they take 67% and global routing left
75 (r27). The legalizer keeps its padding in both levels. The top places at a
density of 0.50, because at 0.60 its cells packed into the middle third of the
spine, where every detailed-route violation of r20 lay, and at 0.40 global
placement stalled at an overflow of 0.47.

After global placement each level's flops are cut into two bands per chain by
height, and each chain runs out along its first band from the ports' end and
back along its second. A chain that would end on a synchronizer flop ends on
the nearest other flop instead. The chain's end reaches ``scan_out`` through an
AND with ``test_mode`` (``scan_out_gate_<chain>``), so the port is 0 in
functional operation. The flow constraints declare the path from ``test_mode``
to ``scan_out`` false, since ``test_mode`` is a constant in every sign-off
mode. The chains are listed in ``3_1_gpl_chains.txt``.

=======  ==============================  ==============
level    chains                          longest
=======  ==============================  ==============
lane     ``scan_in[0]``, ``scan_in[1]``  2,970 (5,939 flops)
top      ``scan_in[8]``, ``scan_in[9]``  2,483 (4,966 flops)
=======  ==============================  ==============

The place stage (``flow/lib/place.tcl``) buffers every port, repairs slew,
capacitance and fanout, and repairs setup on the placement estimate. It then
legalizes twice, with one site of padding and mirroring and again without the
padding. The padding is given to the cell masters alone, since given to a
hardened lane it failed the placement check on the lanes at the die's south
edge.

After the setup repairs of the place and tree stages the top removes chains
of four or more rebuffer cells (``remove_rebuffer_chains``). r23's worst top
path (-6.46 ns at slow) ran through fourteen of them in series, about 1.5 ns.

Top
~~~

The refit engine's prediction forms five products, sums them and takes the
error in one cycle. In r24 its registers lay spread over 2.8 mm of the spine
and the loop missed setup by 5.80 ns. One more register in the loop is not
possible, because the table write would then take the next write slot,
landing 12 cycles after the sample register against the 10 allowed. The
engine is therefore fenced for global placement. ``flow/lib/fence.tcl`` takes
the engine's registers and the logic that feeds them alone, and holds them in
an exclusive region 1,500 um wide around the die's centre, across the spine.
Synthesis names the engine's output registers after the top's nets (the store
as ``tbl_wdata``), so the fence names them beside ``u_refit.*`` (``tbl_*``,
``sample_count*`` and others), and the
multipliers, which serve the prediction and the update, then fall inside it
(27,299 cells, 336,000 um², and 508,000 um² with the placer's padding, which
a fence of 1,100 um could not hold). The region comes off again
after global placement, because the legalizer's own placement check failed
on it with an internal range error, and the cells then move only as far as
legalization takes them.

The test controls ``test_mode`` and ``scan_en`` reach the kept clock muxes
and the stagger, and the resizer does not buffer a net with kept loads. Until
r33 the place stage moved the other loads behind a buffer and left the kept
ones on the bare port net, which gave 2.61 ns of slew at the pixel clock
mux's select pin at slow. Now each kept load gets a small buffer of its own
beside it (``kept_load_nets``), and the rest of each net is buffered by repair
like any other. Case analysis stays on the ports.

A stream or result port stands on the north or south edge over a lane, where
no row exists, so the place stage moves its buffer into the spine's outermost
row straight under its pin, in the pin's own gcell column
(``edge_port_blocks``). Its net then runs down its TopMetal1 track across the
lane and turns only in the spine. In r33 the first gates of these nets stood
hundreds of um to the side, and 3,298 gcells over the lanes overflowed with
their sideways turns. The buffers stay PLACED, so legalization may move them
(it moved 135 of r34's 199 off their column). Fixing them, with or without
their nets, stopped the repairs in r35's first attempts (RSZ-3006, ODB-0373).
The top's legalizer may move a cell 300 um across and 1,000 um up or down, so
that a repair buffer placed over a lane can reach the spine.

Clock tree
----------

The tree builder refuses two clocks on one net (CTS-0114), and ``clk_shift``
shares its nets with the functional clocks in both levels. The cts stage
therefore deletes ``clk_shift`` before building the tree. It also lifts every
dont_touch while the builder runs, because the builder rewires the inputs of
the kept clock muxes (ODB-0370). Sinks are clustered by eight, the kit's
fanout limit. Neither level gives clock nets wider spacing (``-apply_ndr none``), because with it the global router ran 30
rounds, took the rule off one clock net and began again, eight times in 30
minutes (the lane, r15).

Balancing the latency of ``clk_pixel`` across the lane and top mux outputs
stopped the builder (ORD-2018), so the top builds its tree with
``-no_insertion_delay`` and the lanes' insertion delay is left to timing
repair. The cts stage itself runs no timing, because the timer crashes on the
lane clock pins named as reference pins once the tree has rewired their nets.
It writes ``4_1_cts_report.txt``.

The stagger's group clocks run from the west end to the lane clock muxes,
which the placer puts near the lanes. They carry ``clk_shift`` alone, which
the tree builder does not see, so the cts stage puts a buffer every 400 um
along each (r24: 954 fF on the stagger's select outputs). The buffers also
delay the lanes' ``clk_shift`` in capture, where the stagger passes it
straight, and the top's own ``clk_shift`` path has none: in r27 the lanes'
registers were clocked about 2 ns after the top's at the slow corner in
capture, and capture hold across the lane boundary missed by 1.08 ns. The
top's own ``clk_shift`` ran to the pixel clock mux near the die's centre as one
unbuffered wire of 4 mm (626 fF, 0.85 ns of slew at slow in r27, and an
estimate of about 3 ns before routing), so the cts stage now buffers that
branch alike (``clock_feed_loads``): in a trial on r28's placement it took 10
buffers over 4,052 um.

The repair step that follows starts a new session with ``::clock_tree_built``
set, so the flow SDC reads its port delays against the mean clock arrival of
the built tree and times both clocks again, on propagated clocks. At the top
it first balances the test clock. It compares the lanes' clock pins with the
top's pixel registers in capture and in func, and puts delay cells on the
top's ``clk_shift`` inputs while the lanes stand more than half a cell later
in capture than in func. In the trial on r28's placement they stood 0.40 ns
earlier, so none went in.

The fabric tree is balanced against the pixel tree after that. In the test
modes ``clk_shift`` reaches both of the top's muxes, and the fabric tree is
shallow and its mux stands next to the ``clk_shift`` port, so its registers
clocked 3.4 ns before the pixel registers (r21). Hold repair then put delay
cells on the AHB words, which are also functional crossings into the refit
engine, and broke their 10 ns bound. The repair step therefore measures the
mean ``clk_shift`` arrival at the registers of ``clk_fabric`` and of
``clk_pixel``, with ``test_mode`` held at 1, and adds ``sg13g2_dlygate4sd3_1``
cells on the fabric mux's ``clk_shift`` input until the gap is under half a
cell's delay (six cells in r21). The cells are dont_touch. Functional timing
is unchanged, since they lie on the test leg of the mux.

The step then repairs design rules and setup, and hold with a 0.05 ns margin
for the change to routed parasitics. Hold repair may not break setup: at the
top, hold buffers for the capture skew between the two trees took the held
AHB words 15.8 ns past their 10 ns bound (r11). It writes ``4_cts.sdc`` and
``4_cts_skew.txt``.

Global route
------------

Each layer keeps a share of its tracks in reserve (see Settings by level).
Metal2 carries the cells' pin access, and a crowded Metal2 was most of the
detailed routing time. Every horizontal net between the top's logic and the
lanes runs in the spine, and with half of Metal3 reserved it was 110% used
there (r16), so the top keeps less of it back than the lane. Over the lanes
TopMetal1 is the only layer the top may use, and each north and south port net
needs one track straight to the spine, so the top keeps no TopMetal1 reserve
(``flow/pelmo_rcc/route.tcl``).

The router runs its congestion rounds and ends with whatever gcells are still
over capacity (``5_1_grt_congestion.rpt``), which the detailed router takes up.
The lane runs 30 rounds. The top runs ten, because each round took about a
minute, every repair round ends in an incremental route that runs them again,
and 30 rounds still left 24,964 gcells over capacity in r26.

The lane then repairs on the global-route parasitics, as a third round after
the place stage and the tree. It was added after the first whole sign-off of
the lane (r14), where long nets still had their placed drivers and missed the
slew limit by up to 4.6 ns. It repairs design rules with 50% slew and
capacitance margins and setup with a 0.5 ns margin, because extraction gave the
worst nets about 60% more capacitance than the global-route estimate (with 20%
and 0.2 ns, r16 kept 863 slew misses; with 50% and 0.5 ns, r19 kept 320), then
hold. Each repair ends in an incremental route and legalization.

The top repairs nothing here (``grt_repair 0``). In r35 its setup repair
aborted OpenROAD at its first move, on an assertion in ``repairSetup``, and
with no moves allowed it made no progress in ten minutes. The ECO stage
repairs slew and hold on the extraction instead.

No rebuffer chains come out in this stage. With the router's routes standing
the removal left a net's route in pieces and the hold repair's parasitic
update stopped on it (GRT-0267, r31), and inside an incremental route every
removal rerouted the dirty nets by maze routing, after which the top's stage
made no progress for 30 minutes (r32, stopped).

The stage then puts guard diodes at the edges of the hardened blocks
(``flow/lib/guard_diodes.tcl``), in an incremental route.
``check_antennas`` sees a block's pins but neither the metal nor the gates
inside it, and the kit's antenna rule counts a driver or diode only from the
metal that joins it, so a net into an SRAM or a lane can break the rule
where no report of the level shows it, and so can a net out of one on the
gates that it drives. An SRAM's own wire takes up to 41% of the limit, and a
diode placed after a report only moves the fault, since a new route moves it
to other nets. So every such net gets a diode of its own before the antenna
repair, at each of these places:

- each signal input of a block (an SRAM in the lane, a lane at the top),
  just outside the block's nearest edge: 15.78 um below an SRAM (the rows'
  12 um pin halo and a row height, about the first row's centre), and 3 um
  into the spine beside a lane;
- each gate that an output of a block drives;
- in the lane, which is itself hardened (``guard_input_ports`` in
  ``flow/rcc_lane/route.tcl``), each gate that an input port drives, since
  the top's wires to the lane's inputs end on those gates, and the port
  itself, 2 um inside the core, where its net reaches no gate in the lane.
  A diode beside the gate is joined to the port's wire below any layer that
  the top brings to the pin, so a port that drives a gate needs no diode of
  its own; with one at each port too (r47), the ports' diodes, 1.44 um wide
  on a 1.44 um pin pitch, left no room beside the port buffers.

A diode guards a place only while it stands beside it on the same net: one
diode serves every place of its net within 10 um (Manhattan, from its
centre). Each diode goes on the free site nearest its place; where none is
within reach, on the nearest site that only movable cells hold (not the
guarded gates), and the legalizer moves those cells aside; and it is then
LOCKED, so that no later legalization moves it. Rounds follow while a round
moves cells aside (ten at most), since a moved cell may leave its own
diode behind. The diodes' settings go into the database (property
``guard_diode_settings``), and ``guard_diodes_mend`` runs again after each
later repair that can move a guarded gate to another net: the top's ECO
repairs and both levels' timing rounds. It keeps each diode that still
serves a place, takes out the others and guards each bare place.
``guard_diodes_check`` then fails the global route, ECO, timing and final
stages on any place without a diode within reach or any diode beside no
place of its net (report ``<stage>_guard_diodes.txt``), and ``make
check-guard-diodes`` runs it on each level's final database.

Left to the legalizer (r47), 1,489 of the lane's 2,475 diodes stood over
30 um from every other pin of their net on the global route, up to 204 um,
and their nets ran out to them: SRAM outputs drove up to 249.7 fF against
64 fF (record ``runs/r47_round.rst``). Most of that came from the band
under the SRAM pins: the lane's floorplan gives it a placement blockage with
a density limit of 50%, meant to keep half its room for the cells that the
SRAM inputs need after the tree, but the legalizer keeps every cell out of
such a blockage (r48's placed lane had none in it). So this stage takes
blockages with a density limit out before the diodes, and the SRAM inputs'
diodes and later hold cells stand in the band. Judged by the check, the r47
procedure on r48's tree database left 1,613 of 1,977 places unguarded and
2,111 diodes astray (record ``runs/r48_round.rst``).

Then it puts ``sg13g2_antennanp``
diodes on the global route (five
iterations, 30% ratio margin, ``-allow_congestion``, without which it cycled
on the last gcells), legalizes them and places the filler
(``sg13g2_fill_1``, ``sg13g2_fill_2``). No decap cells go in, since they break
Metal1 spacing here. The antennas left are in ``5_1_grt_antenna.txt``.

Detailed route
--------------

``flow/lib/drt.tcl`` routes with guide updates saved and writes
``5_route_drc.rpt`` and the antenna check ``5_route_antenna.txt``. The lane
stops after round 5 (six rounds). It came down to 4 violations by the third
round, and each later round swept the whole lane for two minutes without
clearing them, so the last violations go to the ECO stage.

The top's detailed route is set to fifteen rounds (``drt_iterations 14`` in
``flow/pelmo_rcc/route.tcl``), in this stage and in the ECO stage's reroute
of every wire. From r27 to r36 it stopped after two rounds. The reason for
the change is given in the run record "r35 route probes" (section Probe 1).
No run has been built with the fifteen rounds yet.

ECO
---

Before a level's own changes the eco stage (``flow/lib/eco.tcl``) checks the
routed database for antenna violations. While any remain it takes the filler
out, puts ``sg13g2_antennanp`` diodes at the violating gates
(``repair_antennas``, one iteration, since the source is the detailed
route), legalizes them, fills again and lets the router take up the changed
nets (``eco_iterations`` 30, since after the diodes each round reroutes only
the changed regions, in seconds). It then checks again, for at most three
rounds. One round was not enough for r35's lane: two nets each drive two output port buffers far apart, and
the diode at one buffer left the other's Metal3 run open (ratios 332 and 504
at sign-off). On r35's routed lane the rounds left 8, then 2, then 0 nets in
the flow's own check (``5_2_eco_antenna.txt``). The lane's ``eco.tcl`` is
empty, so nothing else changes in the lane.

The top leaves the lib stage's diode rounds off (``eco_antennas 0`` in
``flow/pelmo_rcc/route.tcl``): ``repair_antennas`` routes the diodes' nets
again without ``-allow_congestion`` and stops on the top's overflow
(GRT-0232), with or without an incremental route open. The top's own
``eco.tcl`` puts the diodes in instead, as below.

The tree stage's test clock balance is struck on the placement estimate, and
it does not hold on the route. In r34 the three delay cells ran 0.85 ns faster
on the extraction, because their delay follows the estimated slew of the heavy
``clk_shift`` port net, and the fabric registers were clocked 1.4 ns early in
capture (port skew 1.45 ns, shift and capture hold -0.79 ns). The top's
``flow/pelmo_rcc/eco.tcl`` therefore extracts the routed database, measures
the same gap, puts a buffer of its own between the port net and the chain, and
adds or removes as many delay cells as the measured gap holds of the delay
that the chain's routed cells give on the extraction. In two trials on r34's
route the count taken from the timer's estimate on the new nets (three cells)
left the fabric tree 0.59 and 0.63 ns late, one cell too many; the gap of
1.407 ns over the cells' 0.605 ns gives two.

Each extraction runs in an OpenROAD session of its own on a copy of the
database (``flow/pelmo_rcc/eco_extract.tcl``), because extraction deletes the
router's patches from the wires that it reads: on r37's route 89,160 patches
before and none after. Up to r37 the stage wrote its database after its last
extraction, and sign-off's rule check found about 19,700 minimum-area faults
on Metal2 to Metal4 that the router never reported. The session writes a
nominal set and a slow and a fast set, scaled as sign-off scales them (1.12
and 0.88 times the capacitance), and the stage reads the scaled sets.

In the incremental route that follows, a clock buffer with more loads than
the kit's fanout limit of 8 first gets a level of buffers under it, one for
each group of at most 8 loads taken in order of x, at the group's centre.
In r44 the tree builder's H-tree for ``clk_ahb`` hung its 32 leaf buffers
straight on its root buffer, since the levels' segments were one or two
wire units long and got no buffer, and sign-off found ``clkbuf_0_clk_ahb/X``
at a fanout of 32.

Then, in the same incremental route, the stage puts an ``sg13g2_antennanp``
beside each gate that the check on the route stage's wires found over its
ratio, and repairs slew and capacitance (20% margins), setup (every
violating endpoint, ten passes) and hold on the extraction. Up to r37 the
top had no setup repair after the tree stage's, on the placement estimate;
on r36's routed extraction a setup repair took the flow's worst slack from
-2.02 to -0.95 ns by sizing alone (run record "r36 probe: setup repair on the
top's routed extraction"). It legalizes only the new and resized cells.

Before the wires are routed again, the north and south port nets get
straight guides (``flow/pelmo_rcc/port_guides.tcl``): their pin's TopMetal1
gcell column down to the spine's outermost gcell row, and in the spine one
box on Metal2 to TopMetal1 around that row's gcell and the net's cell pins,
with Metal1 at each cell pin. The global router's congestion rounds step
about 90 of these nets sideways over the lanes, where TopMetal1 is the only
routing layer, and the detailed router then draws TopMetal1 jogs across the
lanes' straps (r37: 827 of the stage's 832 router faults). Each pin's column
has a free track down to the spine (run record "r36 study: the port nets'
TopMetal1 tracks over the lanes").

Before that route the top closes the lanes' pin bands
(``flow/pelmo_rcc/lane_edge.tcl``). The lane's abstract leaves its pin layers,
Metal2 and Metal4, open from the lane's edge to one spacing above its pins
(0.93 um), and the lane's own router uses that band for wires beside its pins
(at 0.32 to 0.52 um from the edge). The top's router saw nothing there and put
its pin jogs at 0.11 to 0.31 um: in r39 sign-off's DRC found 97 spacing faults
of 0.01 um at the lanes' edges and 29 fill spacing faults beside them, and LVS
17 faults where the top's wires touched the lanes' inner metal. The top
therefore puts obstructions of its own over each lane's band on each pin layer,
all but a column over each pin of that layer widened by 0.24 um on each side
(the spacing table's value for wide shapes), so that a wire reaches each pin
straight from outside the lane (4,248 rectangles over the four lanes). In r41
DRC and LVS found nothing at the lanes' edges.

The stage then routes every signal wire again on the guides, since the
router stopped on its own wires of the first route at the lanes' and the
die's edges (DRT-1010, non-orthogonal wires, a new set of nets at each
attempt), and checks antennas on the new route
(``5_2_eco_antenna_rerouted.txt``). Routing every wire again gives a new set
of antenna nets (r39: the diodes cleared 88 of the 92 nets and the new route
had 86 others), so up to two diode rounds follow, each a diode beside each
gate of the last check, in an incremental route of its own with the port
guides made straight again, the router taking up only the changed nets
(``5_2_eco_antenna.txt``; r41: 81 nets, then 3, then 1). The stage extracts
again and prints the gap that is left, with the design-rule violators in
``5_2_eco_drv.txt``.

Timing rounds on the routed levels
----------------------------------

The ECO stage's setup repair reads the route stage's extraction, and its
own route of every wire gives part of it back (r39: -1.255 ns before that
route, -1.82 ns after it, as sign-off found). Each level therefore has one
more stage, ``flow/<level>/eco_timing.tcl``, on the saved ECO database; the
final stage reads its result (``FINISH_INPUT`` in ``flow/flow.mk``). It
extracts the ECO stage's route on a copy, scaled as sign-off scales it, and
only then reads the constraints: ``at_mean_arrival`` chooses the port
budgets' reference register when the constraints are read, and read before
the extraction (r44) the lane's choice fell on a register clocked 0.29 ns
later than sign-off's, so the flow read +0.13 ns at a seam output that
sign-off read at -0.157 ns. Each of two rounds then sizes the drivers of
nets over the slew limit (``size_slew_drivers``), repairs setup by sizing and
pin swaps alone (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``), so that no net is new and every net keeps its
extracted parasitics, repairs hold, legalizes the changed cells with every
other cell held (once more with a displacement of 300 x 1000 um if that
fails), routes the changed nets incrementally (at the top with the port
guides made straight again), and runs up to two diode rounds as the ECO
stage does. The second round reads the extraction of the first round's
route, since the first round's hold buffers and changed nets are judged on
estimates until they are routed. The procedures that the rounds share with
the top's ECO stage stand in ``flow/lib/eco_procs.tcl``.

Three forms of the round failed first (run record "r41 and r42"): inside the
ECO stage's session the repair stopped on the global router's state after
that stage's route (RSZ-0074); a slew repair ahead of the setup repair put
``sg13g2_buf_1`` cells on new nets with no parasitics, and after their route
the worst path read -3.40 ns; and buffer removal builds its trees from the
global routes, which on the saved database do not reach every pin
(RSZ-0074). In r42d, the form above, the flow's worst slack went from -1.86
to -1.52 ns and its total from -423.6 to -75.3 ns on the same scaled
extraction.

Final, fill and GDS
-------------------

The final stage fills metal to the density rules (``density_fill``) and takes
out fill within a micron of a blockage of the level on its layer, because
``density_fill`` respects a master's obstructions but not the level's own
blockages. In r33 it filled Metal5 over the lanes (597,731 shapes), and LVS
found the lanes' inner metal touched all over. The lane has no such
blockages. At the top the pin bands' obstructions are among those
blockages.

Each layer at each place is filled by one level only. Over a lane the top
routes TopMetal1 and lays its TopMetal2 straps, and in the lane's pin band
(the strip along its south edge that the abstract leaves open on the pin
layers) the top's wires reach the pins. So the lane takes out all its
TopMetal1 and TopMetal2 fill, and its Metal1 to Metal5 fill in the pin band
(up to 0.21 um above the highest pin) and within a micron of its outline
(``remove_fill_for_level_above``). The top takes out its Metal1 to Metal5
fill over each lane and within a micron of its outline, and its upper-layer
fill within 4.9 um (the platform's fill spacing to other metal) of the
lane's own TopMetal1 shapes (``remove_fill_over_blocks``). A trial of both
rules on r47's top floorplan database (no routes) took out 598,720 Metal5
shapes over the lanes, which the blockage rule takes out as well, 1,273 on
Metal2 and 1,275 on Metal4 in the lanes' pin bands, and none on Metal1,
Metal3 or the upper layers: ``density_fill`` keeps its shapes off the lane's
TopMetal1 straps, which it sees as pins. Before this, the lane filled both
upper layers, and the merged top layout of 1cbe5fc broke the kit's filler
rules wherever the two levels' fill met over a lane: fill wider than 10 um
(TM1Fil.a1, TM2Fil.a1), fill under 3 um apart (TM1Fil.b, TM2Fil.b) and fill
within 3 um of TopMetal1 (TM1Fil.c), and at a lane's corner Metal3 fill
within 0.42 um of Metal3 (M3Fil.c). Sign-off's DRC of the top did not
report them.

``make check-cut-drc`` (``scripts/cut_drc.py``) checks where the levels meet
on the merged GDS: it cuts out each lane of the top, and each SRAM of the
lane, with 50 um around it, runs the kit's ``ihp-sg13g2.drc`` (table main)
and ``sg13g2_maximal.drc`` on each cut, and fails on any marker that touches
the block's box grown by 10 um. Markers further out lie within 40 um of the
cut's own edge, where the cut makes shapes that the layout does not have;
they are counted and printed, not judged. So are the block's own markers:
both decks run on the block's cell alone as well, and a marker of the same
rule and box at an instance is the block's, judged by its own sign-off (the
lane's) or by the kit (its SRAMs' layouts). The kit's density deck is not
run on the cuts. Its self-test (``make checks-selftest-cut-drc``) fails on a
block with the parent's TopMetal1 fill 1 um from its metal (TM1Fil.c) and
12 um wide over it (TM1Fil.a1), passes with the fill 10 um off, passes on a
block whose own fill is too wide and fails when the parent's fill comes 1 um
from it too, and cannot run without a block instance.

``density_fill`` keeps its shapes off the wires but not off a port's pin that
has no wire: r40 put Metal3 fill on ``ahb_hprot[0]``, an input that the top
does not use, and sign-off found the short. Fill within a micron of a pin of a
net without wires is taken out too (r41: one shape at the top; the lane has
160 such pins and no fill within the margin, and its final database came out
the same, byte for byte, as before the change).

Sign-off's ``macros`` check compares the lane master in the database with the
hand-off abstract, and in r33 found the Metal5 obstruction missing. After the
fill, the top's final stage therefore reads the lane's hand-off abstract as a
library of its own, swaps each lane instance onto that master (the pins are
the same), removes the pin bands' obstructions (each one must be found, or
the stage stops), the stand-in Metal5 obstructions and the route view's
library, and only then writes the database, DEF, netlist and parasitics.
Routing and fill ran against the same shapes, since the stand-ins copy the
abstract's obstruction. A net that shares an instance's name cannot be written
as Verilog, so such nets are renamed with ``_net`` (r34's kept-load buffers
and their nets were named alike).

The stage writes ``6_final.odb``, ``.def`` and ``.v``, reads the constraints
again on propagated clocks for ``6_final.sdc``, and extracts each corner
(``flow/lib/extract_corners.tcl``): ``6_final_typ.spef`` with the kit's rules
(``rcx_patterns.rules``), ``6_final_slow.spef`` and ``6_final_fast.spef`` on
the same rules with the capacitance scaled by 1.12 and 0.88, the factors of
the top's ECO extraction. Timing at slow and fast is reported on the slow
and fast sets, the design-rule violators and the clock skew on the same
session. The lane's views at each corner read that corner's set.

The gds target streams ``6_final.def`` through KLayout and merges the cell
and SRAM layouts, and at the top the lane's ``6_final.gds``. KLayout returns
0 when its script stops early, so the target checks that the stream was
written. KLayout's layer map has no Metal5 blockage purpose, so the GDS does
not draw the top's stand-in obstructions (a DEF with one such blockage gave
no shape). ``6_final.png`` and ``3_place.png`` are drawn from the DEF.

Abstract and views
------------------

The lane's abstract (``write_abstract_lef -bloat_occupied_layers``) is written
from ``3_1_gpl.odb``, after global placement, so that it has the final pins.
It blocks Metal1 to Metal5 whole, except that on each pin layer the
obstruction starts one spacing (0.21 um) above the highest pin, since with the
whole-layer obstruction the top's router found no access point on the south
edge pins (DRT-0073). Its TopMetal1 and TopMetal2 obstructions are dropped.
The TopMetal1 straps are pins already, and the top keeps the tracks between
them.

The views target writes ``rcc_lane_slow.lib``, ``_typ`` and ``_fast`` from
``6_final.odb`` and its SPEF, each in its own session with one corner's
libraries (the SRAMs' fast view is characterised at -55 °C). The views have
the clock alone, with no driving cell, so the port's driver stays out of every
arc. ``VIEW_STAGE=3_place`` or ``3_1_gpl`` writes views on the placement
estimate with ideal clocks, which serve only to start the top. The flow
writes no abstract or views of the top. The hand-off target writes them.

Hand-off views
--------------

``make -f flow/handoff.mk handoff`` gathers what chip integration takes from
a finished build, one folder per level in ``build/handoff/<level>/``, and
``handoff-rcc_lane`` or ``handoff-pelmo_rcc`` does one level. It builds no
stage itself. Every input is looked for first, and a missing one stops the
target with its name, as does a GDS, view, netlist or SPEF older than the level's
``6_final.odb``, since that is left over from an earlier run, and for the top
a lane view newer than the top's ``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - file
     - lane
     - top
   * - ``<level>.gds``
     - gds stage (``6_final.gds``)
     - gds stage
   * - ``<level>.lef``
     - abstract stage
     - ``flow/pelmo_rcc/abstract.tcl`` on ``6_final.odb``
   * - ``<level>_<corner>.lib``
     - views stage
     - ``flow/pelmo_rcc/views.tcl`` on ``6_final.odb``
   * - ``<level>.v``
     - final stage (``6_final.v``)
     - final stage
   * - ``<level>_<corner>.spef``
     - final stage
     - final stage
   * - ``<level>_<mode>.sdc``
     - ``constraints/``
     - ``constraints/``
   * - ``manifest.csv``
     - every file above with its sha256, size, writer and source
     - as for the lane

Corners are ``slow``, ``typ`` and ``fast``, and modes ``func``, ``shift`` and
``capture``. The lane's files are copies of what the flow wrote. For the top,
the timing views are written here one corner per session, as the lane's are,
with the lanes' views of the same corner. They have clocks at ``clk_pixel``,
``clk_fabric`` and ``clk_shift`` and no case setting, so they hold the arcs of
every mode. The target fails when the slow and fast views of a level hold the
same cell, which is what several corners in one session once gave.

The top's abstract is ``write_abstract_lef -bloat_occupied_layers`` of the
whole routed top, so every layer that it uses is blocked over the whole die.
Note that these obstructions cover the top's own pins as well. The lane's
abstract had to be cut back from its pins before the top's router could reach
them (DRT-0073), and the top's abstract has not been tried with a router.

The finish stage extracts each corner, so a level's three SPEF files are the
typical set and the scaled slow and fast sets. When the build lacks a
corner's SPEF, the target extracts ``6_final.odb`` again with OpenRCX, as
the finish stage does (``flow/lib/extract.tcl``). Note that the mode SDCs
source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which the
receiving tools must provide.

``BUILD`` points the targets at another build folder, which they only read,
and ``OUT`` moves everything they write (``build``), for example::

    make -f flow/handoff.mk handoff BUILD=<other checkout>/build OUT=build/handoff-trial

The folder is filled as ``<level>.partial`` and renamed once it is complete,
so a target that failed leaves nothing under the level's name. Logs of the
OpenROAD sessions are in ``build/handoff/logs/<level>/``.

Shift-mode reports
~~~~~~~~~~~~~~~~~~

``make -f flow/handoff.mk shift-reports`` times shift and capture at the slow
and fast corners from the final stage's netlists and SPEF of both levels and
writes short reports into ``build/reports/shift/``. It runs
``scripts/sta_checks.py shift``, whose sessions are those of the other timing
checks: the lane alone, the top with the lanes as their timing views (as
sign-off sees it), and flat, with the lanes' netlists and SPEF linked in.

=====================  ==================================================================
file                   contents
=====================  ==================================================================
``timing.txt``         worst setup and hold, total negative slack and violators by scope,
                       mode and corner, with the count of loaded nets without parasitics
                       (drivers without a load, such as the tree's dummy loads, are
                       counted apart)
``crossings.txt``      flat, register-to-register paths from one shift group to another
                       (``top``, ``u_lane0`` to ``u_lane3``): endpoints, worst slack, the
                       endpoints other than a scan flop's D, and the worst path of each
                       pair
``port_clocks.txt``    shift, the clock arrival at the registers on port paths, by group,
                       against the port skew budget, as ``make check-port-clocks``
``summary.txt``        the worst figure of each file and the number of misses
``sessions/``          each session's log and paths
=====================  ==================================================================

In capture every group runs on ``clk_shift`` and the paths between groups are
timed as the SDC stands. In shift the SDC cuts every path between
``clk_shift`` and the lanes' group clocks, because shift loads each scan flop
from its scan input and no chain crosses a group. The report therefore times
shift twice, as the SDC stands and with every exception between two clocks
lifted, and splits the endpoints of the lifted paths into the D pins of scan
flops, which shift leaves unused, and the rest. A path that the cut hides and
that ends on another pin (a chain that crosses from the top into a lane, or a
flop without scan, for example) counts as a miss if its slack is negative.

======================  ===================================================================
status                  meaning
======================  ===================================================================
``ok``                  timed by the SDC and met
``not cut``             lifted, with the same endpoints as under the SDC
``cut, scan D only``    lifted, and every endpoint that the cut hides is a scan flop's D
``cut, not scan D``     lifted, some hidden endpoints are other pins, and they are met
``MISS``                a timed path with negative slack, or a hidden path as above
======================  ===================================================================

The target passes when every figure is made, and the misses are counted in
``summary.txt``. A missing netlist, SPEF or view, a session that stops and a
line of a session that the script cannot read fail it. ``SHIFT_LEVELS=rcc_lane``
reports the lane alone, and ``BUILD`` and ``OUT`` work as for the views.

Limits and open points
----------------------

* OpenROAD reads a stage's script as it goes, so a script edited while its
  stage runs can fail after the long command it was in (the lane's detailed
  route once stopped on a variable of the edited file). Scripts are edited
  between runs only.
* Global routing ends after its congestion rounds (30 in the lane, ten at the
  top) with whatever gcells are still over capacity, and the detailed router
  takes them up. The count is in ``5_1_grt_congestion.rpt``.
* The lane's utilization check projects the final area from the placed cells with
  the growth from placement to route that r24 measured (19.25%), so it checks
  the floorplan arithmetic and the cell count, not the final result.
  ``make check-outline`` measures the built lane.
* One extraction model (``rcx_patterns.rules``, typical) serves every corner of
  the flow's own SPEF. Sign-off extracts its own parasitics for each corner.
* The top's antennas are left to sign-off's report while its route is not
  clean.
