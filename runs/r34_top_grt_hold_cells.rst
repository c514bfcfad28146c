Top global route: the tree stage's hold buffers on the worst setup paths
=========================================================================

Record r33 left the top's global-route stage at -157.5 ps (run E). This
record takes run E's failing paths apart, finds that hold-repair cells from
the tree stage sit on most of the worst ones, and runs the global-route
stage again on the same tree with those cells taken out (run G). RTL
8d09f86, slot of record r20, run X's tree (record r31). Figures are the
flow's own at SS with the global route's estimate, unless a line says
otherwise. Run G used one thread, the probes one or two.

Anatomy of run E's failing paths
--------------------------------

``scripts/analysis/path_report.tcl`` writes every failing setup endpoint's
worst path of a stage's database as OpenSTA's JSON report, and
``scripts/analysis/path_anatomy.py`` sums each path by endpoint class: the
launch and capture clock latency (with their derates), the data delay, the
delay in cells named ``hold*`` (the hold repair's), the wire between pins
and the distance from start to end. Run E's ``6_grt.odb``, the largest
classes (ps, wire and distance in um)::

  endpoint class                           paths  worst | launch capt data hold wire dist | skew hold
  u_gather.g_output.u_mid_slice.out_data     175 -157.5 |  695   600  829  314  156  115 |   66  147
  clock-gate enable                          121 -146.6 |  716   449  622    0  499  373 |  212    6
  scan_out                                     3 -140.0 |  376   705  414    0  355  204 | -339    0
  u_map.mirror_base                            5 -139.5 |  685   633  878  330   32    4 |   53  330
  u_gather.g_output.u_mid_slice.skid_data     77 -123.1 |  695   725  915  583   73   62 |   14  291
  u_xbar.g_land.u_land.entry_data            435  -91.3 |  704   558  732    0  315  265 |  110    1
  u_map.tile_x                                 7  -88.3 |  687   677  863  251   31   12 |   11  251
  paths 1223, with hold-repair cells 217, their hold-cell delay 273 ps on average

The worst path of the stage, from ``u_gather.g_pack[1].u_pack.count[1]`` to
the gather's first output slice, carries 314 ps of hold cells (``hold31786``,
``hold44485``, ``hold42472``) in 829 ps of data delay; without them it would
pass. The mapping's paths from the configuration carry 250 to 330 ps. These
cells come from the tree stage's hold repair (5,255 cells named ``hold*`` in
run X's ``5_cts.odb``), which placed them on the tree's own placement
estimate. The global route's balance then moved the leaves (831 steps in run
E), and paths that had setup slack at the tree became the worst with the
padding in them. The global route's own hold repair inserted 16 cells in run
E.

Run G: the stage without the tree's hold cells
----------------------------------------------

Run G ran the global-route stage of record r33 on run X's ``5_cts.odb`` with
one change ahead of the global route: every cell named ``hold*`` removed by
``remove_buffers``, with a count of the removed cells checked against the
list. A first attempt passed the list as one argument; ``remove_buffers``
then matched nothing and removed every buffer, 24,429 with the clock tree's,
and was stopped. The second removed exactly 5,255.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Run G
   * - First global route: setup, TNS, hold (ps)
     - -240.2, -105,750, -96.3
     - -272.5, -73,210, -172.7
   * - Total overflow after the first call
     - 2,767
     - 2,554
   * - Balance steps (core clock)
     - 831
     - 651
   * - Setup repair: start, end (ps), failing endpoints at its end
     - -269.0, -143.8, 2,150
     - -173.5, -71.1, 1,351
   * - Hold repair
     - 2,234 endpoints to -17.6 ps, 16 cells
     - 5,868 endpoints from -194.7 to -40.1 ps, 111 cells and 16 resized
       (RSZ-0064)
   * - End of the stage: setup, TNS, hold (ps)
     - -157.5, -36,692, -19.7
     - -84.0, -19,132, -40.0
   * - Failing setup endpoints at the end, with hold cells
     - 1,223, 217
     - 746, 93
   * - Cells, utilization
     - 84,803, 77.03%
     - 83,432, 76.97%
   * - Stage time
     - 1 h 24 min on 14 threads
     - 2 h 3 min on 1 thread

Run G's worst classes at the end of the stage::

  endpoint class                           paths  worst | launch capt data hold wire dist | skew hold
  u_scoreboard.column_count                  229  -84.0 |  815   622  687    0  121   73 |  156    0
  u_scoreboard.up_ok                           4  -82.7 |  783   635  724    0  165   12 |  136    0
  u_gather.g_output.u_mid_slice.out_data      79  -79.2 |  733   751  862  274  185  132 |   38  150
  g_request.u_request.state                    8  -70.0 |  786   609  679    0   78    5 |  176    0
  u_xbar.g_land.u_land.entry_data            216  -68.0 |  728   631  754    0  426  411 |   90    1
  clock-gate enable                           41  -65.5 |  733   538  597    0  484  362 |  193    0
  u_map.canvas_left_h                          3  -60.4 |  729   704  830  381   24    7 |   24  381
  paths 746, with hold-repair cells 93, their hold-cell delay 235 ps on average

Setup at the end of the stage is 73.5 ps better than run E's and TNS half;
hold is 20.3 ps worse, at a scan input (``u_gather.g_output[1].u_out_slice.
out_valid`` ``SI``), where the repair stopped within its margin. The hold
repair of the global route still pads some setup paths (the gather's
middle slice and the mapping, 93 paths), where a short path and a long one
meet at one register input; those are the next class. The worst classes
are now the release loop (scoreboard, requests) and the landing buffers,
with 150 to 180 ps between the launching and the capturing register's clock
(derates included), and the clock-gate enables.

Detailed route of run E
-----------------------

``make flow-gds-gce_top FLOW_THREADS=14`` started the detailed route on run
E's database at 17:27 (the flow of record r33, RTL 8d09f86). It did not
converge within this record's session; after 16 iterations, 4 h 30 min
in, it stood at 286 violations, most of them shorts and end-of-line spacing
on M2 and M4 in the spine, and its later iterations each ran about half an
hour on one thread (cpu time equal to elapsed time)::

  [INFO DRT-0199]   Number of violations = 58131.
  [INFO DRT-0199]   Number of violations = 15914.
  [INFO DRT-0199]   Number of violations = 4328.
  [INFO DRT-0199]   Number of violations = 1496.
  [INFO DRT-0199]   Number of violations = 631.
  [INFO DRT-0199]   Number of violations = 411.
  [INFO DRT-0199]   Number of violations = 288.
  [INFO DRT-0199]   Number of violations = 286.

Record r22's top, whose global route left no overflow, went from 25,438 to
0 in seven iterations (2 h 52 min); run E's global route left a total
overflow of 2,767, and the router starts from more than twice the
violations and stalls where that overflow lies. A global route without
overflow in the spine comes before the next detailed route.

Adopted
-------

The tree stage no longer repairs hold (``flow/gce_top/stage_cts.tcl``): hold
is repaired once, in the global-route stage's hold session, on the clock
that its balance leaves. This is the same as run G without the removal
step. The first run with it (record r35) also changed the RTL, so the
change has not yet run alone through the global route; run G itself is
not routed.

Not done
--------

The hold miss left at a scan input (-40.0 ps) is not analysed. The paths
where hold cells still pad a setup path (93) need their short branch found
and delayed on that branch alone, or the configuration's paths into the
mapping need their own treatment; not done. The probes and run G read the
global route's estimate only; nothing here is routed or extracted.
