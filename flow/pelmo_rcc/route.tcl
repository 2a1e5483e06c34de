# pelmo_rcc route settings

# With the spine at 529 um and the refit engine fenced, 30 congestion rounds
# still left 24,964 gcells over capacity (r26), 20,291 of them over the lanes,
# where the port nets of the north and south edges took blocked layers. Each
# round took about a minute, and each repair round ends in an incremental
# route that runs them again, so the top takes ten rounds. Most of the port
# nets' overflow came from the router's blockage of TopMetal1 over the lanes
# and from pins on neighbouring TopMetal1 tracks, both mended for r29 and r30
# (runs/r28_top_metal1.rst), so the top repairs on the global route again: r27
# went to detailed route unrepaired and ended with 1,206 slew misses and hold
# -0.29 ns; from r29 to r34 the top repaired on its global route.
set grt_iterations 10
# r31's setup repair on the top's global route took 44 minutes and 2,966
# moves for 0.44 ns (-2.396 to -1.953 ns, the refit prediction): most of the
# gain came early, and the path needs an RTL change to close, so the top
# bounds the repair at 600 moves.
set grt_setup_iterations 600
# In r35 that repair aborted OpenROAD at its first move (an assertion on an
# empty dbJournal stack in repairSetup), and with no moves allowed it made no
# progress in ten minutes. So the top repairs nothing on its global route, and
# the ECO stage repairs slew and hold on the extraction instead.
set grt_repair 0

# From r27 to r36 the top's detailed route stopped after two rounds, on the
# reasoning that a global route with thousands of gcells over capacity gives
# no closure. On r35's global route (runs/r35_route_rounds.rst) fifteen
# rounds took the router's violations from 10,967 after round 1 to 846 after
# round 14, every one of them on TopMetal1 at the port nets next to the die's
# edge, the spine clean; rounds 3 on took under five minutes each at four
# threads. The route stage and the ECO stage's second route both take them.
set drt_iterations 14

# The ECO stage's router would sweep every violation left, and the diodes buy
# nothing on a route that is not clean (r21: one router round after them ran
# for over 55 minutes before it was stopped), so the top's antennas stand in
# sign-off's antenna report until its route is clean.
set eco_iterations 0
set eco_antennas 0

# TopMetal1 keeps no reserve at the top (route_adjustments gives it 0.15
# first): over the lanes it is the only routing layer, each north and south
# port net needs one track straight to the spine, and the reserve turned two
# tracks of a 7.2 um gcell into one.
set_global_routing_layer_adjustment TopMetal1 0.0
