Top spine grown a second step: the global route without overflow
================================================================

Records r31 to r34 left the top's global route with a total overflow of
2,544 to 2,767 in the spine, and run E's detailed route stalled at 286
violations where that overflow lay (record r34). The placed top's trial
route read M4 at 73.3% of its tracks at the worst cut (record r31, run T),
against the 70% of *Beverley-GCE specification*, section Spine, whose rule
grows the spine one step when either layer is over it. This record grows
the spine from 60.48 to 69.12 um within the die of commit 6346819 and runs the top by
make from synthesis through the global-route stage (runs V1 and V2), on the
RTL of commit 8d09f86 (unchanged on main since) and the slot of record r20.
Figures are the flow's own at SS unless a line says otherwise.

The change
----------

The die stays 639.36 x 336.96 um. The south margin (8.64 um) held nothing
of the plan: the register block and the clock entry are in the north
margin, and no pin stands on the south edge. The south row of slots now
stands on the die's south edge (y = 0.024, below the core's two boundary
rows) and the spine takes the 8.64 um: 8.64 + 2 x 129.6 + 69.12 = 336.96 um. Both
rows stay on the 8.64 um grid, so R0 and R180 copies still land on the same
M4 and M6 tracks; the north row does not move.

- ``flow/gce_top/setup.tcl``: ``south_margin`` 0, ``north_margin`` 8.64,
  ``spine_height`` 69.12; the floorplan, the unit bands, the trial route and
  the tree's clock repeaters take the spine's edges from them.
- ``flow/gce_top/floorplan.tcl``: ``place_macro`` refuses a block outside
  the core (``MPL-0034`` on the first attempt, for ``u_slot4`` at y = 0), so
  the south row is placed one step higher and moved down through the
  database (run V2; run V1 placed every slot through the database, see
  below); each slot's box is printed.

The floorplan check (``scripts/check_floorplan.tcl`` on the placed top)
passes: outline on the grid, every pin on its edge and layer, the eight
slots fixed inside the die with their keep-outs, the ring of neighbours,
channels of 6.912 um, and all ten scan chains.

Runs V1 and V2
--------------

``make flow-grt-gce_top FLOW_THREADS=8`` from synthesis (the netlist is
byte for byte the one of record r34), 2 h 6 min in all, of which the
global-route stage took 1 h 33 min (run V1). Its detailed route stopped at
pin access::

  [ERROR DRT-0073] No access point for u_slot4/blk_tdata[0] (gce_slot).

``place_macro`` puts a block's pins on the routing tracks: it had placed the
turned copies 0.024 um east and north of their nominal corner (record r34's
DEF: ``u_slot4`` at 476.952, 8.664 um), and V1's slots, placed through the
database at their nominal corners, stood off those tracks. The floorplan
now places every slot with ``place_macro`` and moves the south row down one
8.64 um step through the database, so that its copies keep the tracks'
phase (``u_slot4`` at 476.952, 0.024 um). Run V2 is that floorplan, by make
from the floorplan on (``FLOW_THREADS=7``). Run G of record r34 (the same
RTL and tree stage, on the old spine) for comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (r34), spine 60.48 um
     - Run V1, off the tracks
     - Run V2
   * - Trial route of the placed top: total overflow; worst cut M4, M6
     - 1,720; 73.3%, 62.1% (run T, r31, the same placement flow)
     - 180; 67.4%, 59.8%
     - not run
   * - Placement: WNS / TNS (ps)
     - -23.3 / -159.9 (run T)
     - -85.1 / -3,485.9
     - -46.8 / -186.0
   * - After the tree: WNS / TNS, hold (ps)
     - -17.2 / -98.1, -14.0 (run X, with the tree's hold repair)
     - -41.7 / -1,185.1, -145.8 (no hold repair in the tree stage since
       record r34)
     - -31.2 / -347.7, -116.5
   * - First global route: total overflow (markers)
     - 2,554
     - 347 (M2 58, M4 58, M6 224; 130)
     - 287 (M2 46, M4 35, M6 204; 95)
   * - First global route: setup, TNS, hold (ps)
     - -272.5, -73,210, -172.7
     - -295.4, -29,513, -288.2
     - -290.8, -158,107, -213.9
   * - Core clock registers' arrival, 10th to 90th percentile, before and
       after the balance (ps); balance steps
     - 651 steps
     - 632.2 to 788.6, 680.9 to 788.6; 1,047
     - 659.3 to 791.9, 691.8 to 791.9; 776
   * - Setup repair: start, end (ps), failing endpoints at its end
     - -173.5, -71.1, 1,351
     - -220.6, -81.4, 365
     - -224.1, -141.0, 2,353
   * - Hold repair
     - 5,868 endpoints from -194.7 to -40.1 ps
     - 6,231 endpoints from -198.6 to -56.6 ps (RSZ-0064), 6,537 hold
       cells in the stage's database
     - 6,761 endpoints to +10.0 ps, 1,508 hold buffers
   * - Congestion markers after the incremental route
     - 0 (run E, record r33)
     - 0
     - 0
   * - End of the stage: setup, TNS, hold (ps)
     - -84.0, -19,132, -40.0
     - -83.6, -4,274, -62.1
     - -141.9, -61,444, -12.3
   * - Cells, utilization with the slots
     - 83,432, 76.97%
     - 83,858, 76.99%
     - 85,074, 77.04%

The trial route's total overflow falls by nine tenths and M4's worst cut
under the specification's 70%; the flow's first global route overflows by
287 to 347 where run G's did by 2,554, and its repair and incremental route
leave no marker. Setup does not follow: runs V1 and V2 differ only by the
south row's 0.024 um, and their placements and trees by as much as any two
seeds would, yet V2's stage ends 58 ps worse, on a clock-gate enable as V1's did, but another
unit's: V1's worst is the gather's pick into a pixel slice's gate
(``_099678__copy_4/ENA``), V2's a crossbar select into a landing buffer's
gate (``u_xbar.select[5]`` to ``_099732_/ENA``, -141.9 ps), with the same
select into slot 3's landing entries next (-136.2 ps). A gate's clock is
early by design, and an enable that crosses the spine meets it with a
margin that moves with every placement. V2's hold repair cleared all 6,761
endpoints with 1,508 buffers, where V1's stopped at -56.6 ps with 6,537
cells.

Run V3 took record r35's RTL (the spine's register stages, 7,257 flops
more) onto V1's floorplan as far as the first global route: a total
overflow of 4,924 (M2 2,032, M4 1,150, M6 1,731) and 2,716 markers,
against 40,505 on the old spine, and -380.7 ps; it was stopped there. The
stages still do not fit the spine.

Failing paths at the end of run V1's stage
------------------------------------------

``scripts/analysis/path_report.tcl`` (STAGE 6_grt) and
``scripts/analysis/path_anatomy.py`` on run V1's ``6_grt.odb`` (ps; wire
and distance in um)::

  endpoint class                            paths  worst | launch capt data hold wire dist | skew hold
  clock-gate enable                            45  -83.6 |   724  414  516    0  425  331 |  217   16
  u_gather.g_output.u_mid_slice.skid_data      12  -75.4 |   710  685  800  407   89   63 |   53  258
  u_gather.g_output.u_mid_slice.out_data       28  -67.9 |   708  609  719  308  149  119 |   53  189
  u_map.tile_x                                  5  -57.6 |   706  598  721  110   23    6 |  108  116
  u_xbar.g_land.u_land.entry_data              95  -37.6 |   722  577  683    0  479  312 |  126    0
  u_scoreboard.column_count                     2  -36.9 |   720  619  747  122  168   49 |   98  122
  u_xbar.g_land.u_land.blk_tuser               19  -33.2 |   722  587  682    0  285  264 |  139    0
  paths 238, with hold-repair cells 62, their hold-cell delay 179 ps on average

The release loop (scoreboard column counters, run G's worst at -84.0 ps with
156 ps of skew) is down to -36.9 ps with 98 ps, and the landing entries to
-37.6 ps. The worst class is the gather's pick into the slots' pixel-slice
clock-gate enables (design review, row F2): the gate reads its clock 217 ps
before the launching register, and the enable crosses 331 um. Next are the
gather's middle slices, where the hold repair put its cells on the
launching register's output, which a short hold path and a long setup path
share: the worst path, ``u_gather.g_pack[1].u_pack.count[1]`` to
``u_gather.g_output[0].u_mid_slice.skid_data[165]``, carries three
``HB4xp67`` cells (``hold39792`` on the count register's output, 139 ps;
``hold38991``, 114 ps; ``hold38992``, 154 ps) in 800 ps of data delay.
Hold repair needs its cells on the short path's own branch, or a clock
spread that leaves less to repair: 6,231 endpoints started it at -198.6 ps,
where the core clock's registers spread over 108 ps between the 10th and
90th percentiles after the balance and up to 862 ps at the latest.

Detailed route
--------------

Run V1's detailed route stopped at pin access (above). ``make
flow-gds-gce_top FLOW_THREADS=12`` started run V2's detailed route at 03:58
in the session of this record; its outcome goes into a later record.

Pictures
--------

The placed units of run V1 (landing buffers orange, the heads' payload
purple at the west end, packers green, the gather's slices red, the
scoreboard cyan, the register block brown):

.. image:: pictures/gce_top_units_r36.png

The trial route's use of east-west tracks (``make flow-congestion-gce_top``
on run V1's placement; the grey lines are the spine's edges):

.. image:: pictures/gce_top_congestion_r36.png

What was not run
----------------

No run of this record was routed in detail; sign-off, flat timing, scan
shift and the own targets did not run on them. Run V3 stopped after its
first global route.
