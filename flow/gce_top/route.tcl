# the global router treats the last layer of its range as blocked over any block that
# is obstructed up to the layer below, which would close M7 over every slot; M8 joins
# the global route's range at no capacity, so M7 stays open and nothing goes above it
# (the detailed router keeps the setup's range, M2 to M7)
set max_route_layer M8

# thin the lower layers as in the slot; the spine is judged on M4 and M6
set route_adjustments {M2 0.45 M3 0.35 M4-M7 0.15 M8 1.0}

# rip-up rounds of the global route: each of the top's takes over a minute, and
# after ten the overflow left is about 140 gcells on M6 at the spine's north edge
set route_iterations 15
