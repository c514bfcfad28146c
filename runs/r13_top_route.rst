Top on the re-routed slot: placement, clock trunk, global and detailed route
===========================================================================

Runs: ``make flow-gds-gce_top`` (8 threads through the global route, 12 for
the detailed route) with the RTL of commit 303edc9 on the views of the slot
of record r12, the flow of commit 7a22a69 through the global route and of
commit 2fe28ed for the detailed route.

Placement and clock tree
------------------------

The placed top reads -91.0 ps (TNS -3,627 ps) at SS with ideal clocks, on
``scan_out[7]`` in func mode and the gather's mid slice. The tree stage of
``flow/gce_top/stage_cts.tcl``::

    balance: pass 0, 9775 registers from 557.5 to 708.8 ps, target 596.5, 191 leaves early
    balance: pass 1, 9775 registers from 577.3 to 708.8 ps, target 596.5, 0 leaves early
    cts: step 3, slot pins 359.4 ps + insertion 265.3 = 624.8, registers 611.7 ps
    [INFO RSZ-0046] Found 6398 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3931 hold buffers.
    [INFO RSZ-0037] Found 2864 long wires.
    [INFO RSZ-0038] Inserted 3676 buffers in 2881 nets.

The eight slot pins arrive within 2.1 ps of each other (358.2 to 360.5 ps,
``reports/cts_trunk.txt``), and with the slot's 265.3 ps the slots' registers
sit 13 ps after the top's mean.

The placed top (cells of the top in the spine and strips):

.. image:: pictures/gce_top_place.png

Global route
------------

No overflow, in 4 min 38 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1231813        413727           33.59%             0 /  0 /  0
    M4             1867862        645197           34.54%             0 /  0 /  0
    M6             1239956        232558           18.76%             0 /  0 /  0
    M7             2481127         10329            0.42%             0 /  0 /  0
    Total         10475736       1776981           16.96%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree and repair
     - Global route
     - Global route, repaired
   * - WNS / TNS (ps, SS)
     - -91.0 / -3,627
     - -153.6 / -19,350
     - -251.2 / -97,405
     - -141.8 / -31,398
   * - Hold WNS (ps)
     - +10.7 (ideal clock)
     - -7.0
     - -37.9
     - -11.1
   * - Cells
     - 51,449
     - 63,536
     -
     - 64,620
   * - Utilization with the slots
     - 74.6%
     - 75.4%
     -
     - 75.5%
   * - SLVT share
     - 3.7%
     - 3.8%
     -
     - 5.6%

After repair at global route the worst endpoints are the scoreboard's column
counters (-141.8 ps), a slot input (``u_slot5/blk_tuser[13]``, -109.5 ps)
and the decoder slices' clock-gate enables (-106.0 ps); 42 pins remain over
the slew limit. The causes are those of record r11: the top's registers sit
550 to 710 ps down their tree, so 5% derates on the branches two registers
do not share cost up to about 60 ps, and clock gates sit about 200 ps ahead
of their registers.

Detailed route
--------------

The first detailed route stopped in pin access::

    [ERROR DRT-0073] No access point for u_slot0/blk_tdata[0] (gce_slot).
    [ERROR DRT-0073] No access point for u_slot4/blk_tdata[0] (gce_slot).

``u_slot0`` and ``u_slot4`` are the router's representatives of the two
unique slot instances (upright and turned), and ``blk_tdata[0]`` is the
first south-edge pin in the slot's LEF. Probes on the same database, each a
pin-access run: cutting the top's M7 and M5 straps beside the pins, removing
every supply shape within 4 um of them, and clipping the slot's obstructions
to its outline left both errors; with ``blk_tdata[0]`` moved to the end of
the LEF the errors moved to ``blk_tdata[100]``, the next pin along the edge,
and with the supply pins first they stayed. An abstract of the same routed
slot written with its real obstruction shapes (``write_abstract_lef`` without
``-bloat_occupied_layers``, 2.2 MB) gave every pin access. The top's route
stage (``flow/gce_top/stage_route.tcl``, commit 2fe28ed) therefore writes the
globally routed top as DEF and guides and routes it in a session that reads
the slot's full abstract. The slot's views for timing and the top's earlier
stages keep the bloated abstract.

The detailed route then passed pin access and ran its first pass in about
35 minutes on 12 threads (18.3 GB)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 16923 violations.

It was still in its next passes when this record was written, so the top has
no routed database, GDS or sign-off run in this commit; ``make
flow-gds-gce_top`` continues from the globally routed database.
