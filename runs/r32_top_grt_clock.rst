Top global route: the clock's layers and a second leaf balance
==============================================================

Record r31 ended with run X: the clock tree balanced on the tree stage's
placement estimate (every clock wire at M5's resistance) came out skewed on
the global route's estimate, and the flow's global-route stage read -251.0
ps on the release loop with its launch clock 220 ps after its capture
clock. This record gives the top a global-route stage of its own
(flow/gce_top/stage_grt.tcl, the common stage with two additions) and
runs it on run X's tree (RTL 8d09f86, slot of record r20, the database of
run X's tree stage unchanged):

- the clock's layer range in the global route, M4 to M8 (run A, as before)
  or M5 to M8 (run B): the clock shared M4, the spine's most loaded layer,
  with the signals;
- a second balance of the clock's leaves on the global route's own
  estimate, before the repair: leaves that the estimate reads early come
  up to its median in the tree stage's steps (BUFx2 ahead of the leaf's
  driver, at most four a leaf and pass), and each pass routes the new nets
  incrementally before the next reads the estimate.

Figures are the flow's own at SS (with the fast corner loaded for hold)
unless a line says otherwise. Runs A and B used 7 threads each side by
side; run B was then run again on 13 threads after the fault below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Run X (r31)
     - Run A (clock from M4)
     - Run B (clock from M5)
   * - Global route, first call: total overflow (M2 / M4 / M6)
     - 2,544 (1,147 / 949 / 446)
     - 2,544 (1,147 / 949 / 446)
     - 2,767 (1,128 / 752 / 885)
   * - Congestion markers
     - 1,761
     - 1,761
     - 1,738
   * - Estimate after the first call: WNS / TNS (ps), hold
     - -251.0 / -98,917.2, -128.7
     - -251.0 / -98,917.2, -128.7
     - -240.2 / -105,750.0, -96.3
   * - Registers' clock arrival on that estimate, 10th to 90th percentile (ps)
     - not measured in the flow's stage
     - 656.7 to 797.3 (613.1 to 896.5 in all)
     - 629.6 to 763.5 (607.5 to 842.8)
   * - After the balance (run B: 831 steps on 539 leaves)
     -
     - stopped (below)
     - -258.8 / -115,114.5, hold -92.9; arrivals 674.2 to 763.6
   * - After the setup repair
     - not run (stopped)
     -
     - -143.8, 2,150 endpoints (start: -269.0, 3,035)
   * - Hold repair, start
     -
     -
     - -81.8 ps, 2,222 endpoints

For comparison, run T of record r31 (the same placement without the clock
repeaters, clock from M4, no second balance) ended its setup repair at
-168.4 ps on 2,812 endpoints (end-point TNS -127,785.9 ps, against
-49,534.0 ps here), and began its hold repair at -180.1 ps on 4,584
endpoints. The repeaters of record r31, the clock's layers and the balance
all differ between runs T and B; their shares were not separated.

The clock from M5 moves 197 of M4's overflow to M6 (439 more) and takes
the clock onto the layers whose resistance the tree stage estimated it
with: the arrivals' spread (10th to 90th percentile) falls from 140.6 to
133.9 ps, and hold at the first call from -128.7 to -96.3 ps.

The balance on the routed estimate
----------------------------------

The balance lifts the early half: on run B the 10th percentile rose from
629.6 to 674.2 ps, while the 90th stayed at 763.6 ps and the latest leaf at
842.8 ps. Before the repair this took hold from -96.3 to -92.9 ps and setup
from -240.2 to -258.8 ps: some registers that launch into the worst paths
were among those moved later. A probe on run X's global-route database
(``global_route`` alone, SS only, 1 thread) showed the same: to the median,
hold -128.7 to -117.1 ps and setup -216.8 to -235.1 ps (858 steps); to the
90th percentile, setup -272.2 ps with 4,995 steps. Its worst path after that
balance is a decoder head's ``out_valid`` into a crossbar clock gate's
enable (``_099688_``): the launch clock carries four of the new steps (832.4
ps), the gate's clock reads 472.1 ps, an AND3x1 drives the long enable wire
in 224.2 ps, and the gate's setup time is 108.4 ps. On that estimate the
384 clock gates (all ICGx1) read their clock a median 110.9 ps (25.0 to 196.1
ps) before the mean of their registers.

Larger clock gates do not help those enables. On run X's global-route
database (SS only), 149 of the 384 gates' enables read negative slack, the
worst -200.5 ps; with every gate swapped to ICGx2, ICGx3 or ICGx4 (same
placement, estimate again) the worst read -202.2, -200.9 and -206.5 ps with
146 to 152 negative, and the design's worst slack fell from -273.7 to
-285.3 ps. On that path the enable leaves a decoder head's ``out_valid`` at
the spine's centre, and its last gate (an AND3x1) drives the wire to the
clock gate, which the tree stage moved to its registers' centre in a landing
buffer, in 224.2 ps.

The late tail is what the release loop and the clock-gate enables see, and
the balance only delays; speeding the late leaves (their detoured wires) is
not done by this stage.

Faults met
----------

- insert_buffer stopped the first runs of A and B with a floating-point
  exception in the detailed placer's legalisation
  (``dpl::Opendp::pointOffMacro``) after 50 minutes of global route: the
  placer's grid exists only once the placer has run in the session. The
  stage now calls ``detailed_placement`` (nothing moves) before the first
  insertion; a one-buffer test on run X's tree confirmed it.
- With the global route's estimate in force, each insert_buffer routed its
  dirty nets again at once (``GlobalRouter::updateDirtyRoutes`` under
  ``IncrementalParasiticsGuard``, single-threaded): run A's first pass had
  not ended after 25 minutes. The stage now switches to the placement
  estimate for the insertions and routes the new nets in one incremental
  call; the first pass of run B then took about 3 minutes.

Density (run C)
---------------

Run C places run X's netlist at a density target of 0.45 (setup's
``place_density``; 0.60 before), with run B's global-route stage, to spread
the clump west of the centre over the spine's free rows. Placement read
-99.9 ps (TNS -864.8 ps, hold +10.6 ps) against run T's -23.3 ps, and the
tree stage -126.0 ps (TNS -1,204.8 ps, hold -100.4 ps, 81,251 cells) against
run X's -17.2 ps: spread wider, the spine's paths grow longer than the tree
and repair recover. Judged at the tree and not adopted; its global route was
not run.

What was not run
----------------

No run was routed in detail, and none was signed off; flat timing, scan
shift and the own targets were not run. The balance and the clock's layers
were not tried apart on the same tree after the repair. The probe figures
above come from a session with only the slow corner loaded.
