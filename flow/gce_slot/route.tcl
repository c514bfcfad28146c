# global route: thin the lower layers, which also carry the pins and the sram edges
set route_adjustments {M2 0.45 M3 0.35 M4-M6 0.15}

# rip-up rounds of the global route
set route_iterations 50
