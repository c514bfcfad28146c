# global route: thin the lower layers as in the slot; the spine is judged on M4 and M6
set route_adjustments {M2 0.45 M3 0.35 M4-M7 0.15}
