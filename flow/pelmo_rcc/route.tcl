# pelmo_rcc route settings

# With the spine at 529 um and the refit engine fenced, the top takes the
# common settings: 30 congestion rounds, repair on the global route, five
# detailed-route rounds, and diodes with up to 30 more router rounds in the
# ECO stage. In r24 (363 um spine) global route left 79,086 gcells over
# capacity, each detailed-route round swept the whole die, and the top stopped
# after two rounds with its repair and antenna rounds skipped.
set grt_iterations 30
set grt_repair 1
set drt_iterations 5
set eco_iterations 30
set eco_antennas 1
