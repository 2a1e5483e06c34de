r31: make signoff from a clean clone
====================================

``make signoff NUM_THREADS=8`` in a fresh clone under ``/var/cache``, with an
empty ``build/``, started at commit 75183cb. The RTL is that of the freeze
(d194291).

The clone was moved forward three times while it ran, each time before the
stages whose inputs changed, so that the top got the flow's corrections as
they were found:

* to ea53378 during the lane's detailed route: the top's floorplan (stream
  pins on every other track) and notes; no file of the lane changed;
* to bce8856 during the top's global-route stage: the top's detailed-route
  and ECO settings (``flow/pelmo_rcc/route.tcl``, read again at the start of
  detailed routing) and ``scripts/signoff.sh``; the global-route settings in
  that file did not change;
* to d662758 in the same stage: ``scripts/check_ir.py``.

So every stage that ran used the inputs of d662758, except the top's
global-route stage, which read an earlier ``route.tcl`` with the same
global-route settings.

Lane
----

Built from synthesis to GDS, abstract and views in 51 minutes (05:22 to
06:13). Global route left 75 gcells over capacity, detailed route 0
violations, the ECO stage put diodes on 17 antenna nets and left 0. Its
netlist, abstract and timing views are byte for byte those of r27
(sha256), and its GDS differs from r27's only in the structures' dates.

Top
---

Synthesis, floorplan (north pins over 1,141 um, south over 407 um, four
Metal5 obstructions over the lanes), placement and the tree::

    cts: 34 buffers on the clock feed nets of u_stagger.g_group*.u_select.u_cell
    cts: 10 buffers over 4053 um to u_clock_mux_pixel.u_cell/A1
    test clock balance: block clock pins -1.122 ns after the clk_pixel registers in func
    test clock balance, block clock pins after the top, against func: 0.093 ns, 0 delay cells a pin
    test clock balance: clk_fabric 0.205 ns before clk_pixel, 3 delay cells

After the tree's repair (placement estimate): setup -1.38 ns, TNS -77.86 ns,
hold +0.04 ns, design area 12,732,951 um² (79% of the die, lanes included).

Global route, ten rounds::

    Metal2          387044        113837           29.41%             0 /  0 /  0
    Metal3          919592        283771           30.86%             5 /  0 / 2142
    Metal4          933050        197001           21.11%             1 /  1 /  9
    Metal5         1138415        231013           20.29%             5 /  0 / 5523
    TopMetal1         534439         13887            2.60%             1 /  1 /  7
    Total          3912540        839509           21.46%            12 /  2 / 7681

The setup repair on the global-route parasitics took 44 minutes and moved the
worst slack from -2.396 to -1.953 ns (395 to 310 endpoints, 1,011 buffers,
1,074 resized cells). The stage then stopped::

    rebuffer chains: 20 of 4 or more cells, 125 cells removed
    [ERROR GRT-0267] Net _22326_ has disconnected segments.
    [WARNING EST-0165] Exception during parasitic update: GRT-0267.
    Error: grt.tcl, 69 GRT-0267
    make: *** [Makefile:125: levels] Error 2

Cause: the removal of rebuffer chains after the setup repair joins nets while
the router's routes stand, and the hold repair's parasitic update then met a
net whose route was in pieces. r27 did not repair on the top's global route,
and the lane removes no chains, so the stage had not run this way before.
Commit 659b539 removes the chains inside an incremental route.

Result
------

``make signoff`` failed at the top's global-route stage (exit 2), so no
sign-off run, no ``make checks`` and no levels check came from it.

r32: the top resumed
--------------------

The top was resumed from its global-route stage in the same clone (``make -f
flow/flow.mk BLOCK=pelmo_rcc LANE_REBUILD=0 NUM_THREADS=14 final gds``), first
at 659b539 (chains removed inside an incremental route), then, stopped and
started again, at 8c7f672 with the setup repair bounded at 600 moves. The
bounded repair took about 15 minutes and reached -2.003 ns (340 endpoints,
320 buffers, 257 resized cells)::

    final |       0 |     257 |      320 |      0 |   311 |    +0.0% |   -2.003 |     -391.9 |     -233.7 |    340 | u_refit.factor[0][30]
    rebuffer chains: 6 of 4 or more cells, 39 cells removed

After that line the stage printed nothing for 30 minutes. A stack taken from
the running process showed the removal itself at work: each
``Resizer::removeBuffers`` updated the parasitics, which rerouted the dirty
nets by maze routing (``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``). The run was stopped at 09:06. The
global-route stage now removes no chains (the commit that adds this text);
the place and tree stages still do. No top reached detailed routing in this
work after r27.
