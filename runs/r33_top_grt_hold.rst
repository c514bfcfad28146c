Top global route: the hold repair in a session of its own
=========================================================

Record r32 left run B's global-route stage in its hold repair when the
session ended. This record runs the committed stage again on the same
tree (run D), finds why the hold repair makes no progress, splits the
stage so that the hold repair runs in a fresh session on the database
saved after the setup repair (run E), and measures how far the decoder
buses run in one cycle. RTL 8d09f86, slot of record r20, run X's tree
(record r31) unchanged. Figures are the flow's own at SS, with the fast
corner loaded for hold, unless a line says otherwise. Runs D and E used
14 threads, the probes 1 or 2.

The hold repair after the setup repair
--------------------------------------

Run D (flow of record r32) repeated run B to the last figure: total
overflow 2,767, 831 balance steps on the same leaves, and a setup repair
from -269.0 to -143.8 ps on 2,150 endpoints. Its hold repair started at
13:10 at -81.8 ps on 2,222 endpoints and had not printed its tenth
iteration at 14:40, when it was stopped. A stack taken at that point::

  rsz::RepairHold::makeHoldDelay
  est::EstimateParasitics::updateParasitics
  grt::GlobalRouter::updateDirtyRoutes
  grt::FastRouteCore::run
  grt::Graph2D::updateCongestionHistory

Each hold buffer sends its dirty nets back through the global router's
rip-up rounds, on a single thread, in the session that has just run the
setup repair. The same repair in a session of its own is fast. On run X's
global-route database (a probe, no balance and no setup repair), read
fresh with the global route's estimate, the hold repair went from -131.5
ps (TNS -74,850 ps, 3,150 endpoints) to -18.1 ps (TNS -26.6 ps) in 8
minutes, and a second probe with a buffer limit of 2% took 6 minutes and
then ran the stage's incremental route and legalisation in 33 seconds
(setup -216.8 to -240.3 ps on that estimate, hold -17.5 ps).

The stage now saves ``6_grt_setup.odb`` after its setup repair and runs
the hold repair, the incremental route and the fill in a second OpenROAD
session on that database (``FLOW_GRT_PHASE=hold``, the same script, log
``6_grt_hold.log``). The layer adjustments are set in both sessions, since
the incremental route and the repair's own updates read them.

Run E
-----

Run E ran the split stage on the same tree from 14:48 to 16:12 (1 h 24
min). The first phase repeated run D's figures to the end of the setup
repair. The second session loaded the saved database at 16:02, and its hold
repair ended about 6 minutes later::

  [INFO RSZ-0046] Found 2234 endpoints with hold violations.
      final |   8 |  16 |  0 | +0.2% | -17.620 | -55.228 | u_gather.g_output[0].u_mid_slice.skid_data[82]$_DFFE_PP_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  route: 0 congestion markers after the incremental route

The legalisation after the repair moved cells by 0.1 um on average and
58.3 um at most (HPWL +1%). The stage's last figures::

  metric: stage global_route_repaired
  metric: utilization_pct 77.03
  metric: cells 84803
  metric: wns_ps -157.5
  metric: tns_ps -36691.8
  metric: hold_wns_ps -19.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B (r32) and run D
     - Run E
   * - Setup after the repair (ps)
     - -143.8, 2,150 endpoints
     - -143.8, 2,150 endpoints
   * - Hold repair
     - started at -81.8 ps on 2,222 endpoints, not ended
     - 2,234 endpoints to -17.6 ps (TNS -55.2 ps), about 6 minutes
   * - End of the stage: setup, TNS, hold (ps)
     - not reached
     - -157.5, -36,691.8, -19.7
   * - Cells, utilization
     - not reached
     - 84,803, 77.03%

The worst endpoints at the end of the stage are the gather's, not the
crossbar's::

  slack_ps startpoint endpoint
  -157.5 u_gather.g_pack[1].u_pack.count[1] u_gather.g_output[0].u_mid_slice.out_data[94]
  -146.6 u_gather.g_output[0].pick[0] _099678_/ENA
  -146.4 u_gather.g_output[0].pick[0] _099678__copy_1/ENA
  -139.5 u_cfg.cfg_rotate[0] u_map.mirror_base[12]
  -129.1 u_slot6/scan_out[1] scan_out[6]

By class, on run E's database read again in a probe session (SS only,
the global route's estimate, scan enable and test mode free), 1,223
endpoints read negative slack in 49 classes; the largest:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Negative
     - Worst (ps)
   * - ``u_gather.g_output[*].u_mid_slice.out_data``
     - 175
     - -157.5
   * - Clock-gate enables
     - 121
     - -146.6
   * - ``scan_out`` ports (func mode)
     - 3
     - -140.0
   * - ``u_map.mirror_base``
     - 5
     - -139.5
   * - ``u_gather.g_output[*].u_mid_slice.skid_data``
     - 77
     - -123.1
   * - ``u_xbar.g_land[*].u_land.entry_data``
     - 435
     - -91.3
   * - ``u_scoreboard.column_count``
     - 224
     - -53.8

Record r32 named ``_099678_`` a crossbar clock gate; it is the gather's
first output slice's gate, enabled from ``u_gather.g_output[0].pick``.
Seven pins miss the slew limit at the end of the stage, the worst
``_100108_/Y`` at 498.4 ps against 320 ps.

The database ``6_grt.odb`` of run E is kept in the build folder for the
detailed route; its key matches this record's commit.

The decoder buses' one-cycle reach
----------------------------------

The worst setup paths after run B's balance end in the landing buffers of
the fourth column (``u_xbar.g_land[3]`` and ``g_land[4]``, -258.8 and
-219.3 ps) and in the clock-gate enables of their entries. Since record
r31 the decoder heads' payload registers stand in the west strip, and the
crossbar moves a beat from them into any slot's landing buffer in one
cycle. The registers' mean positions on run X's global-route database:

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean x (um)
     - Span of x (um)
     - Distance from the heads' payload (um, x and y)
   * - Heads' payload (``g_decoder[*].u_spine.out_data``)
     - 25.8
     - 20.7 to 30.9
     -
   * - Landing buffers, first column (slots 0 and 7)
     - 76.0, 93.9
     - 34.9 to 134.8
     - about 60
   * - Second column (slots 1 and 6)
     - 229.8, 247.6
     - 188.7 to 288.6
     - about 215
   * - Third column (slots 2 and 5)
     - 383.6, 401.4
     - 342.5 to 442.4
     - about 370
   * - Fourth column (slots 3 and 4)
     - 537.4, 555.2
     - 496.3 to 596.2
     - about 525

*Beverley-GCE specification*, section Floorplan, gives one cycle about
250 um on buffered M4 and M6 at SS and a register stage at each slot
column. With the payload in the west the third and fourth columns are one
and a half and two such reaches away, with a 4:1 select and the entry's
clock-gate enable on the way, which is where run B's repair ends. A
register stage on each decoder bus and on the descriptors at the third
column's west edge (about x = 320 um) would bring every landing within
about 235 um of its source: 4 x (128 + 1 + 59) = 752 flops, with the push
and connection of the third and fourth columns' slots one cycle later and
their landing buffers one entry deeper for the longer credit loop (4 x 129
flops), about 1,270 flops in all. This is an RTL change after freeze and
was not made here; it needs its review, the bench and a rebuild from
synthesis.

What was not run
----------------

No run was routed in detail or signed off, and flat timing, scan shift and
the own targets were not run on this tree. The stage split was tried on
the probes' databases and in run E only. The column stage above is a
count from the RTL's widths, not a synthesis.
