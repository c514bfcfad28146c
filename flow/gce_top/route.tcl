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

# the clock's layers in the global route (flow/gce_top/stage_grt.tcl): M5 and up, the
# layer whose resistance the tree stage estimates the clock wires with. From M4, the
# clock shared M4 with the spine's signals; on run X's tree (record r32) the first
# call read -251.0 ps and hold -128.7 ps with the clock from M4 (run A), and -240.2 ps
# and -96.3 ps from M5 (run B), the registers' arrivals 10th to 90th percentile 656.7
# to 797.3 ps and 629.6 to 763.5 ps; the overflow moved from M4 to M6 (total 2,544
# and 2,767)
set grt_clock_layers M5-M8
# passes of the clock leaves' balance on the global route's estimate, each at most four
# steps a leaf
set grt_balance_passes 3
