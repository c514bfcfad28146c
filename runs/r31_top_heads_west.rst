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
trial route has a fifth of run K2's total overflow at the same netlist, and
M4 at its worst cut falls from 90.6% to 73.3% of its tracks. The
scoreboard's band, which served run Q while the buses ran twice, now costs
more than it saves (run U) and is dropped; the scoreboard is placed by its
logic again.

.. image:: pictures/gce_top_congestion_r31_t.png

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
