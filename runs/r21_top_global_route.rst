Top through global route on the signed-off slot of record r20
=============================================================

Run: ``make flow-grt-gce_top FLOW_THREADS=8`` in the checkout, RTL of commit
a48ab4d, top flow of commit bac638f (record r19's, with the grid's slot halo
at 0.54 um), on the views of the slot of record r20 (after its hold ECO). The
run went from the floorplan, since the slot's views had changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - r19, same stage
   * - Placement
     - -144.6
     - -4,049
     - +10.9
     - 51,311
     - -74.9 / -289.5
   * - Tree, repaired
     - -108.0
     - -1,284
     - +9.5
     - 63,970
     - -112.4 / -1,540
   * - Global route
     - -162.5
     - -36,530
     - -38.2
     - 63,970
     - -215.6 / -12,249
   * - Global route, repaired
     - -184.1
     - -7,433
     - -3.4
     - 64,783
     - -101.8 / -929.6

No overflow after the global route or the incremental one. Tree stage: 53
branch buffers moved, 270 step buffers (arrivals 518.9 to 654.7 ps after
them, median 533.2 ps), one trunk delay buffer.

After the repaired global route the worst path is record r19's:
``u_slot4/blk_tready`` into the clock gate ``_80663_`` of
``g_decoder[1].u_spine``'s skid register, now -184.1 ps. 150 endpoints
miss: 55 in the gather's output slices, 35 ``u_slot5/blk_tuser`` inputs, 18
column counters, 11 in the request units, 9 clock-gate enables, 7 in the
decoder slices and 15 others. The slot's hold ECO added delay cells on 39 of its input paths,
which the slot's views carry as larger setup times on those pins, and the
placement came out 70 ps worse; which of the two (or the grid change) moved
the result was not separated. The same flow reached -101.8 ps in record r19,
so the top's result moves by about 80 ps between runs that differ this
little: the remaining paths are not closed by the flow as it stands.
