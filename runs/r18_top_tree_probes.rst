The top's register tree: probes on the placed top of record r13
===============================================================

Database: the placed top of record r13 (RTL of commit 303edc9 on the views
of slot r12; placement of flow commit 2fe28ed), copied to scratch folders.
Each probe ran the top's tree stage (``flow/gce_top/stage_cts.tcl``) of the
stated version on 3 threads up to the point before timing repair, saved the
database there and read it at SS (setup) and FF (hold) on the placement
estimate with the scan enable and test mode free, as the stage's repair sees
them. The probe scripts are not committed; what each did is stated here.
The views in the session were those of the slot of record r14, whose pins
and outline are r12's.

Where the spread came from
--------------------------

With the tree stage of commit 1eb8bfe (the stage of record r16), the
registers' arrivals before balancing ran from 557.5 to 708.8 ps at SS, and
after the common balance (a BUFx4 between each early leaf and its
registers, aimed at the median of 596.5 ps) from 577.3 to 708.8 ps. The
registers later than 650 ps (about 470) were all on the 18 leaves of
``clkbuf_3_5_0_core_clk_regs``, the column counters of the scoreboard: that
buffer stood at x = 439 um, 60 to 100 um east of its leaves (x = 339 to
379 um). On the routed top of record r16 its net was 106 um of M4 and 89 um
of M5; the leaves' inputs read 438 ps of slew at sign-off.

Hold endpoints under the 10 ps margin at FF, before repair, by the kind of
start and end point (QN: a register's output; SI: a scan input; slot: a
slot's pin; port: a top port):

.. list-table::
   :header-rows: 1

   * - Probe
     - Tree stage
     - Arrivals after balancing (ps)
     - Hold endpoints under 10 ps
     - QN to SI
     - QN to D
     - port to D
     - slot to D
     - Setup WNS / TNS (ps)
   * - a
     - commit 1eb8bfe (record r16's)
     - 577.3 to 708.8, median 596.5
     - 6,476
     - 4,473
     - 843
     - 620
     - 446
     - -486.8 / -51,252
   * - b
     - a, with the tree's branch buffers moved to their loads' centre
     - 634.5 to 734.2, median 646.5
     - 5,841
     - 4,151
     - 445
     - 617
     - 627
     - -471.2 / -47,769
   * - c
     - b, with 20 ps steps ahead of early leaves' drivers, to the median
       (470 step buffers)
     - 632.5 to 734.2, median 646.5
     - 5,800
     - 4,038
     - 570
     - 618
     - 533
     - -471.2 / -44,059
   * - d
     - c, to the 90th percentile (2,260 step buffers)
     - 679.7 to 734.2, target 699.3
     - 6,814
     - 4,829
     - 692
     - 617
     - 673
     - -496.5 / -46,128

Moving the branch buffers (58 of them, by 20 to 141 um) pulled in the
scoreboard's late leaves; after it, the registers later than 690 ps (about
1,500) were those of the clock gates' branches and of leaves that the common
balance's BUFx4 had carried past the median. Steps ahead of the drivers
removed the second group. Bringing every leaf up to the gated branches (d)
narrowed the arrivals to 55 ps but added about 50 ps of latency and three
buffers to most leaves, and more scan and data paths fell under the hold
margin. The trunk's last step of 24 ps overshot: from 7.8 ps apart, the
slots ended 16.2 ps after the registers (c).

The worst setup path before repair in every probe is a slot's
``pix_tvalid`` into a clock gate's enable in the gather, 440 um away, which
placement puts near the east edge with the output logic (probe a: 465 ps
from the slot's clock pin to its output pin, 360 ps of repeaters, an
AND2 with 462 ps of slew and 162 ps of gate setup). In the sign-off of
record r16 this path missed by 78.0 ps, with seven more clock-gate enables
(five fed from ``u_slot4/blk_tready``); of the 900 misses there, 762 were
the column counters, 38 the slots' ``blk_tuser`` inputs and most of the rest
other registers of the scoreboard.

Adopted (commit 3a70716): the branch-buffer move, the steps to the median
(c), and a trunk loop that stops within half its last step. Not adopted: the
90th percentile (d).
