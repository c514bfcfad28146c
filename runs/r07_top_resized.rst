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

Spine congestion on the resized die, global route after placement (10
rip-up rounds), RTL of commit b6bf808 and flow scripts of commit 3ad435f::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1554285        463446           29.82%             1 /  0 /  3
    M3             2010866        309212           15.38%             0 /  1 / 681
    M4             1527003        543530           35.59%             1 /  0 /  4
    M6              986434        257577           26.11%             1 /  0 / 132
    M7              971071          2757            0.28%             0 /  0 /  0
    Total          8533220       1678967           19.68%             4 /  1 / 821

    layer    cuts tracks average_nets worst_nets worst_at_um average_pct worst_pct
    M4       1120 1069   480          741        303.2       44.9        69.3
    M6       1120 802    230          490        301.0       28.6        61.1

Across the spine M4 averages 45% and reaches 69.3% at its centre, just under
the 70% of the plan, and the spine itself has 8 overflowing gcells. 681 of
the 821 overflowing gcells belong to three nets that each run 227 gcells
straight down over a north-row slot on M3. They join the scan ports on the
north edge to the north-row slots' scan pins on their spine edges. The router
also treats M7 over every slot as fully used, although the slot's abstract
blocks only M1 to M6, so nets cannot cross a slot on M7 as the plan intends.
That cause is not found yet.

An earlier run on the same die joined the slots' M6 power pins to M8 with a
146.88 um M7 bar on every strap, which left M7 no vertical track over a slot
(1,162 overflowing gcells, M3 908). The slots now meet the M8 mesh through
0.544 um M7 straps at a 17.28 um pitch (commit 3ad435f).

The spine height stands at 51.84 um. The scan routing from the north edge and
the M7 blockage over the slots are the next work.

.. image:: pictures/gce_top_place.png

.. image:: pictures/gce_top_congestion.png
