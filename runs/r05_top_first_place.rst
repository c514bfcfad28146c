First placement of the top
==========================

Run: ``make flow-place-gce_top flow-congestion-gce_top`` (6 threads) on the RTL
of commit c4ee6d6, with the abstract of the placed slot of record r04, die
556.416 x 276.48 um.

The top's own logic synthesized to 45,744 cells (9,340 flops), against the
15,000 of the plan. The scoreboard's column counters, the gather's packers
and the crossbar's eight registered 4:1 selects account for most of it.

::

    utilization_pct 73.02
    cells 47827
    slvt_pct 3.8
    wns_ps -229.5
    tns_ps -7055.7
    hold_wns_ps -8.1

    u_map.tile_x[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.99 1063.49 -229.50 (VIOLATED)
    u_map.tile_x[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  834.28 1049.91 -215.63 (VIOLATED)
    u_map.tile_y[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  834.30 1007.09 -172.79 (VIOLATED)

Every failing endpoint is in the block-mapping pipeline, where the selected
decoder's TUSER fed the tile-origin multiply in the same cycle. The selected
header is now registered first (commit 391b01d). The mapping pipeline runs
once per block, so the extra cycle of latency costs nothing in throughput
(workload 12.552 pixels per cycle after the change).

Spine congestion (review row R10): the global route of the placed top has no
overflow on any layer. Over the whole die the router reports M2 29.6%, M4
35.2%, M6 27.5% and M7 0.2% usage. A count of route guides inside the spine
gives M2 44.2%, M4 45.4% and M6 29.5% on average, with the spine centre near
70%. That count overstates usage (single gcells read over 100% where the router
shows none), so it is an upper bound. The 51.84 um spine stands.
