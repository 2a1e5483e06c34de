# pelmo_rcc route settings

# With the spine at 529 um and the refit engine fenced, 30 congestion rounds
# still left 24,964 gcells over capacity (r26), 20,291 of them over the lanes,
# where the port nets of the north and south edges took blocked layers. Each
# round took about a minute, and each repair round ends in an incremental
# route that runs them again, so the top takes ten rounds. The port nets'
# overflow came from pins on neighbouring TopMetal1 tracks, which the
# floorplan now spaces at the layer's rule (r28), so the top repairs on the
# global route again: r27 went to detailed route unrepaired and ended with
# 1,206 slew misses and hold -0.29 ns.
set grt_iterations 10
set grt_repair 1

# Each detailed-route round of the top took about ten minutes in r27, so the
# top stops after four rounds (the last round is numbered from 0) and the ECO
# stage takes what is left with the antennas.
set drt_iterations 3

# The ECO stage's router sweeps every violation left, and one round after the
# diodes on an unclean route ran for over 55 minutes (r21), so it takes five.
set eco_iterations 5
set eco_antennas 1

# TopMetal1 keeps no reserve at the top (route_adjustments gives it 0.15
# first): over the lanes it is the only routing layer, each north and south
# port net needs one track straight to the spine, and the reserve turned two
# tracks of a 7.2 um gcell into one.
set_global_routing_layer_adjustment TopMetal1 0.0
