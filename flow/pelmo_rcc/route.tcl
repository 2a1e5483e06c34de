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
# round sweeps the whole die (about an hour at six threads in r20, where the
# second round raised the count from 400,590 to 444,956), so the top stops
# after one and its violations stand in the report.
set drt_iterations 1

# The ECO stage's router rounds sweep every violation left, so the top's stop
# after one as well.
set eco_iterations 1
