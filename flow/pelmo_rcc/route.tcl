# pelmo_rcc route settings

# With the spine at 529 um and the refit engine fenced, 30 congestion rounds
# still left 24,964 gcells over capacity (r26), 20,291 of them over the lanes,
# where the port nets of the north and south edges took blocked layers. Each
# round took about a minute, and each repair round ends in an incremental
# route that runs them again, so the top takes ten rounds and no repair on
# the route in this pass.
set grt_iterations 10
set grt_repair 0

# With the route over capacity each detailed-route round sweeps the whole die,
# so the top stops after two rounds (the last round is numbered from 0) and
# its violations stand in the report.
set drt_iterations 1

# The ECO stage's router would sweep every violation left, and the diodes buy
# nothing on a route that is not clean (r21: one router round after them ran
# for over 55 minutes before it was stopped), so the top's antennas stand in
# sign-off's antenna report until its route is clean.
set eco_iterations 0
set eco_antennas 0
