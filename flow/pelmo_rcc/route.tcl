# pelmo_rcc global route settings

# The spine carries every horizontal net between the top's logic and the lane
# pins, and each congestion round took about two minutes there. Ten rounds
# leave the rest to the detailed router.
set grt_iterations 10

# Each repair round ends in an incremental route that runs the congestion
# rounds again, and the misses left at the top after its tree (the refit
# update path, test_mode into the lanes, capture hold between the fabric and
# pixel trees) are not ones that sizing can fix, so the top skips the repair
# on the route in this pass.
set grt_repair 0

# With the spine still over capacity after global route, each detailed route
# round sweeps the whole die (about 20 minutes at twelve threads), and the
# count did not fall after the first (r20: 400,590, then 444,956). The last
# round is numbered from 0, so the top stops after two and its violations
# stand in the report.
set drt_iterations 1

# The ECO stage's router sweeps every violation left, so the top's takes one
# round.
set eco_iterations 0

# On a route that is not clean the diodes buy nothing, and the ECO router round
# after them ran single-threaded for over 55 minutes on 429,203 violations
# (r21) before it was stopped. Until the top's route is clean, its antennas
# stand in sign-off's antenna report instead.
set eco_antennas 0
