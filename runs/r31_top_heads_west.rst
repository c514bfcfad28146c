Top global route: the decoder heads' payload in the west
========================================================

Record r30 counted each decoder bus twice between the second slot column and
the spine's centre: east from the decoders' west registers to the heads at
the centre, and west again from the heads to the landing buffers of the
first two columns. This record moves the heads' payload registers (the
spine slices' output and skid registers, 1,032 of them) into a band beside
the west registers, with the heads' flags still at the centre beside the
crossbar's state (run T), and tries it with and without the scoreboard's
band of record r30 (run U). Figures are the flow's own at SS unless a line
says otherwise; the trial global route is ``make flow-congestion-gce_top``
as in records r29 and r30. Each run starts from run K2's netlist (RTL
8d09f86) and floorplan; the slot is record r20's throughout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS / TNS (ps)
     - Trial route: total overflow; worst cut of M4 (M2+M4+M6)
     - After the tree
   * - K2 (r30)
     - the heads' payload at the centre, the scoreboard placed by its logic
     - -46.6 / -83.0
     - 35,366; 90.6% (2,556 nets at 306.7 um)
     - -18.8 / -68.8 ps, hold -2.5, 81,705 cells
   * - Q (r30)
     - K2, the scoreboard in the gap between the third and fourth columns
     - -80.2 / -4,791.1
     - 14,177; 88.1% (2,476 at 463.4 um)
     - -106.7 / -7,311.3 ps, hold -3.9, 83,656 cells
   * - T
     - K2, the heads' payload in a band 13.5 um wide beside the west registers (commit of this record)
     - -23.3 / -159.9 (the scoreboard's lookup)
     - 1,720; 73.3% (2,173 at 261.1 um)
     - -48.7 / -1,208.8 ps (``u_xbar.select`` into slot 0's landing entries), hold -7.1, 80,470 cells
   * - U
     - T, and the scoreboard's band of run Q
     - -96.0 / -28,988.4 (the reset's fanout)
     - 8,383; 87.2% (2,490 at 463.4 um)
     - stopped

The payload band takes the decoder buses' return off the spine: run T's
trial route has a twentieth of run K2's total overflow at the same netlist, and
M4 at its worst cut falls from 90.6% to 73.3% of its tracks. The
scoreboard's band, which served run Q while the buses ran twice, now costs
more than it saves (run U) and is dropped; the scoreboard is placed by its
logic again.

.. image:: pictures/gce_top_congestion_r31_t.png

Run T's placed units (landing buffers orange, the heads' payload purple at
the west end, packers green, the gather's slices red, the scoreboard cyan,
the register block brown):

.. image:: pictures/gce_top_units_r31_t.png

The flow's global route of run T
--------------------------------

The flow's global-route stage on run T's tree (8 threads) ran its 15 rip-up
rounds twice and ended its first call in 32 minutes at a total overflow of
2,578 (M2 1,155, M4 949, M6 469), against 58,324 for run K2 and 27,261 for run
Q, with 1,740 congestion markers. ``scripts/analysis/congestion_markers.py``
puts 2,252 of it on the spine's gcells, at 220 to 280 um (the mapping,
requests, configuration and scoreboard beside the second column's landing
buffers) and 500 to 540 um (the fourth column's landing buffers and the
gather), and 137 over the slots.

On that estimate setup reads -256.4 ps (TNS -180,045.6 ps) and hold -188.5
ps. The worst path is the release loop, from a request's descriptor
(``g_request[0].u_request.req_user[10]``) through the scoreboard into another
request's state, and it is the clock, not the data, that moved: the launch
register sits behind the request's descriptor clock gate, whose branch the
estimate puts at 913.3 ps, while the capturing register's leaf reads 672.2
ps. Measured on the tree stage's own estimate (clock wires on M5) the same
two registers read 617.8 and 621.8 ps. Record r30's run K2 showed the same
pattern (a descriptor register launched 1,063.9 ps late).

The stretch is in the tree's long runs. On run T's global route the root's
net (``clknet_0_core_clk``, a BUFx24 at the spine's centre driving the two
halves' first buffers 150 and 165 um away) read 96.4 fF and 236.9 ps to the
west half, against 50.8 fF and 127.9 ps on the tree's estimate, its guides a
staircase along the spine's north edge round the congestion; the register
tree's root net grew from 26.9 to 57.6 fF. A probe of the same kind on run
W's tree (below, the same tree script) moved each register's clock by +166
to +346 ps (10th to 90th percentile) from the tree's estimate to the
global-route estimate, median +271 ps: 180 ps of skew that the tree never
saw.

Clock repeaters (run X)
-----------------------

The tree stage now puts a chain of BUFx16f repeaters, one every 80 um at
most, on each run of a clock net along the spine whose load lies more than
80 um from its driver (``repeat_long_clock_runs`` in
flow/gce_top/stage_cts.tcl), ahead of the leaf balancing and the trunk's
delay steps, which then see them. On run T's placement it added 39
repeaters on 37 runs (the root's branches, the two halves of the slots'
trunk, 14 register-tree leaves 80 to 174 um from their drivers, and
registers hung on upper nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T (W for the probe)
     - Run X
   * - After the tree: WNS / TNS (ps), hold
     - -48.7 / -1,208.8, -7.1
     - -17.2 / -98.1, -14.0 (scan shift, ``beat_user`` SI)
   * - Cells after the tree
     - 80,470
     - 80,596
   * - Flow global route: total overflow
     - 2,578
     - 2,544
   * - Global-route estimate: WNS / TNS (ps), hold
     - -256.4 / -180,045.6, -188.5
     - -251.0 / -98,917.2, -128.7
   * - Clock shift, tree estimate to global-route estimate (median; 10th to 90th percentile), probe
     - +271 ps; +166 to +346 (run W)
     - +112 ps; +69 to +171

The repeaters halve the stretch and its spread, but the release loop still
reads -251.0 ps on the global-route estimate: the requests' descriptor
registers arrive 832.8 ps after the clock edge and the scoreboard's
``left_ok`` 612.3 ps. By unit the shift is largest in the clump west of the
centre, where the overflow is: the mapping +188 ps and the requests +160
ps, against +94 ps for the scoreboard and +22 ps for the AHB registers in
the north channel. Leaf nets in the hot spot are routed round it like any
other net.

Alternatives not adopted
------------------------

For run T's worst tree path (``u_xbar.select`` at the centre into the
multiplexers of slot 0's landing entries, -48.7 ps), two RTL changes were
tried and neither is committed:

- Run V: each landing buffer registers its own copy of the select every
  cycle, and the connection's first beat moves a cycle later. The top bench
  passed (12.511 pixels per cycle against 12.528), and the new assertion
  that the copy equals the select whenever the buffer reads it fails on a
  copy held at 0 (all twelve runs). A review of the change found that the
  release loop to the next block's first valid beat at the slot becomes five
  cycles, where *Beverley-GCE interface*, section Release rule, allows four;
  the top's unit bench (tests/unit/top) fails every case on it. Dropped.
- Run W: commit 1a8508d again (a one-hot copy in each landing buffer,
  loaded by the grant), with run T's bands. After the tree -37.2 ps (the
  packers' gate enables), the grant into slot 4's copy -29.4 ps; its trial
  route read 5,496. Its global-route probe read -512.9 ps (the release loop,
  with the tree of run T's script). The repeaters took the select path to
  -10.5 ps (run X), so neither change is needed for it.

Two more probes on run X's flow did not serve:

- Run Y: the requests and the mapping (558 registers) in the centre's band
  with the crossbar's state, out of the clump west of the centre. The trial
  route read 2,661 (run T: 1,720), the tree stage -54.5 ps (the gather's
  output pick, a placement of its own), and the global route moved the
  overflow to the centre (280 to 340 um) instead of removing it: on its
  estimate -296.9 ps (slot 4's landing entries) and the release loop
  -252.2 ps, the clock shift's median +154 ps (requests +181, mapping +168,
  scoreboard +111 ps). Not committed.
- The global router's other engine (``global_route -use_cugr``) on run X's
  tree ended in about two minutes with 57,584 of wire overflow on 52,862
  nets and an estimate of -3,461.7 ps. Not looked into further.

What was not run
----------------

No run was routed in detail or signed off, and none of the flow's
global-route stages reached its end: each was stopped in its repair,
because the estimate it repaired against carried the clock's stretch. The
probes (``global_route`` alone, the stage's own layer adjustments and 15
rip-up rounds, SS only) are the source of the clock-shift figures; the
flow's stage gave the overflow and slack figures of runs T and X. Flat
timing, scan shift and the own targets were not run on these runs. Open:
the congestion west of the centre, which the requests' and mapping's clock
leaves are routed round, so that the release loop's launch comes late;
then the detailed route.
