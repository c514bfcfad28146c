Top on the resized die
======================

Runs: ``make flow-place-gce_top flow-check-gce_top`` (6 threads) with the RTL
of commit b6bf808 and the flow scripts of commit b387111, die 639.36 x 328.32
um; and the spine congestion step on an earlier placement of the same die
(RTL of commit b2bc96a).

Registering the selected header in the mapping pipeline (commit 391b01d)
cleared the -229.5 ps of record r05. The next placement showed the
scoreboard's readiness registers at -172.8 ps, behind an image compare, a
context select, a counter lookup and a compare in one cycle. The lookup
choice and the gather's merge select are now registered a cycle ahead
(commit b6bf808), which keeps the release loop at four cycles and costs 0.6%
of throughput (12.552 to 12.474 pixels per cycle).

::

    core_area_um2 209082.8
    cell_area_um2 7218.4
    macro_area_um2 152285.2
    utilization_pct 76.29
    cells 47280
    slvt_pct 5.1
    wns_ps -94.2
    tns_ps -1031.8
    hold_wns_ps -7.9

    u_gather.g_output[0].u_out_slice.out_data[268]$_DFFE_PP_/D  833.03  927.27  -94.24 (VIOLATED)
    u_gather.g_output[0].u_out_slice.out_data[262]$_DFFE_PP_/D  833.23  898.12  -64.89 (VIOLATED)
    u_gather.g_output[0].u_out_slice.skid_data[268]$_DFFE_PP_/D 821.26  875.62  -54.36 (VIOLATED)

Ten endpoints fail, all in the output slice of ``rgba0``. The worst path has
only six logic cells. It runs from the gather's select register
(``g_output[0].pick``) through the merge to the east strip, and about 600 ps
of it is buffered wire, because the packers of slots 0 to 3 sit by their
slots while the output slice stands at the east edge, up to 600 um away. The
fix is a register stage in the merge path at mid-die, as the plan's spine
budget (one cycle for about 250 um) asks. It has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (c4ee6d6, old die)
     - 391b01d RTL (new die)
     - r07 (b6bf808)
   * - WNS (ps)
     - -229.5
     - -172.8
     - -94.2
   * - TNS (ps)
     - -7,056
     - -3,900
     - -1,032
   * - SLVT share
     - 3.8%
     - 4.2%
     - 5.1%

Spine congestion on the resized die (global route after placement, RTL of
commit b2bc96a) is worse than on the old die of record r05, which had no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1554533        468383           30.13%             1 /  0 / 50
    M3             2010866        320723           15.95%             0 /  1 / 908
    M4             1527003        545080           35.70%             2 /  0 / 76
    M6              979243        247249           25.25%             1 /  0 / 128
    M7              938732           733            0.08%             0 /  0 /  0
    Total          8493938       1692653           19.93%             4 /  1 / 1162

    layer    cuts tracks average_nets worst_nets worst_at_um average_pct worst_pct
    M4       1120 1069   481          785        303.2       45.0        73.5
    M6       1120 802    220          506        294.7       27.5        63.1

Across the spine M4 averages 45% and reaches 73.5% at its centre, over the
70% of the plan. Most of the overflow is on M3, the vertical layer that takes
the wiring between the slots' spine edges and the spine. M7 carries almost
nothing, so nets that cross a slot are not yet using it. The cause has not
been analysed further, and the spine height stands at 51.84 um until it is.
