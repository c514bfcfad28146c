Top global route: the clock tree's non-default rules, and the spine's traffic by source
=======================================================================================

Record r29 left the top's global route without an end: the flow's stage did
not finish its first ``global_route`` call in 94, 45 and 90 minutes on runs
E, G and H. This record finds why (the router's handling of the clock tree's
non-default rules), counts what crosses the spine's hot spot by source, and
tries changes against it (runs J, L, M, N and Q), carries a placement with
two RTL fixes (run K2) to the global route, and moves the scoreboard out of
the hot spot (runs Q and R). No run was
routed in detail or signed off. Figures are the flow's own at SS unless a
line says otherwise. The trial global route is ``make
flow-congestion-gce_top`` as in record r29 (a uniform 0.25 layer
adjustment, ten rip-up rounds, no timing weights).

A correction to record r29: its "gcells of overflow" (166,793, 41,886 and
the others) are the router's total overflow, summed over gcell edges and
layers (column ``Total Overflow`` of its final congestion report), not a
count of gcells; and the hot spot west of the centre lies over the landing
buffers of slots 1 and 6 (the second slot column), not 1 and 5.

Why the global route did not end
--------------------------------

With each stage's standard output now kept beside its log (c349b50), run H's
global-route stage was run again on its saved tree database (4 threads).
The router ran its 15 extra rip-up rounds, then dropped the non-default rule
of a few clock nets (``GRT-0273 Disabled NDR (to reduce congestion)``) and
started the 15 rounds again: four times in 80 minutes, 49 rules dropped,
when it was stopped. The tree builder gives clock nets a non-default rule
(double spacing) by default, run H's tree has 1,379 such nets, and this
OpenROAD build restarts its overflow loop after each drop; it has no option
to bound the restarts.

A probe on the same database with every net's rule cleared first, and
otherwise the stage's own first call (its layer adjustments, 15 rounds,
timing weights on, 2 threads) ended in 30 min 16 s:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Overflow
   * - M2
     - 1,214,367
     - 443,596
     - 9,562
   * - M4
     - 1,867,774
     - 878,967
     - 11,240
   * - M6
     - 1,236,875
     - 479,664
     - 43,311
   * - all
     - 10,460,861
     - 2,710,642
     - 64,490

The top's tree stage now builds the tree with ``-apply_ndr none``
(flow/gce_top/stage_cts.tcl). The slot keeps the common tree script.

What crosses the hot spot
-------------------------

``scripts/analysis/spine_cut.tcl`` counts, on a placed database, the nets
whose pins lie on both sides of a north-south cut within the spine, by the
register or port that drives them (traced back through buffers; a net that
other logic drives counts as logic). On run H's placement:

.. list-table::
   :header-rows: 1

   * - Cut (um)
     - Nets
     - Decoder bus from the west registers
     - Decoder bus from the heads
     - Logic
     - Pixel slices
     - Requests' user fields
   * - 200
     - 1,528
     - 519
     - (none)
     - 539
     - 178
     - (none)
   * - 243
     - 2,474
     - 519
     - 118
     - 741
     - 225
     - 115
   * - 270
     - 2,578
     - 517
     - 344
     - 640
     - 253
     - 236
   * - 300
     - 2,574
     - 495
     - 568
     - 597
     - 262
     - 210

Between the second slot column's landing buffers and the centre, each
decoder's 129 wires run twice: east from the west registers to the heads at
the centre, and west again from the heads to the four landing buffers of
the first two columns, with the multiplexers in front of them (part of the
logic count). The requests' user fields (4 x 59 wires) run to all eight
landing buffers from the requests west of the centre. Against this the
spine has about 2,600 tracks on M2, M4 and M6 after the router's derating.

The congestion report of the trial route (``scripts/analysis/
congestion_markers.py``) puts 8,547 of run H's overflow on gcells of the
spine that have capacity, in the 20 um columns from 220 to 340 um, and
6,503 on gcells over the slots, where no east-west wire may pass: 237 nets
that the router pushed out of the spine over slots 1 and 6.

Runs
----

Each run starts from a netlist of its own (the slot is record r20's
throughout).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells, synthesis
     - Placement WNS / TNS (ps)
     - Trial route: total overflow, worst cut of M2+M4+M6 (nets at x, M4 there)
     - After the tree
   * - H (r29)
     - RTL c78a7cc, flow fdd7c22
     - 60,440
     - +21.4 / 0
     - 41,886; 2,555 at 256.5 um (M4 90.7% at 306.1 um)
     - -30.7 / -256.1 ps, hold +7.7, 82,298 cells
   * - J
     - a second payload copy of each decoder head, held inverted, for the first two columns' landing buffers, in a band over the second column; port enable copies
     - 64,183
     - -61.3 / -199.7 (``port_block_east`` placed by its logic)
     - 69,173; 2,652 at 243.4 um (M4 87.4%)
     - stopped
   * - L
     - RTL 8d09f86 (port enable copies, packer loads); scoreboard, requests and mapping (2,007 registers) in a band 100 um wide east of the centre
     - 60,389
     - -52.9 / -332.7 (the scoreboard's lookup, stretched over the band)
     - 150,995; 3,102 at 394.4 um (M4 102.0%)
     - stopped: the band held a clock gate fixed (ODB-0359)
   * - M
     - a payload copy for each of the first two columns, in the middle rows between its landing bands, all payload registers kept in synthesis
     - 65,057
     - -3.7 / -3.7
     - 87,298; 2,723 at 243.4 um (M4 93.3%)
     - -68.8 / -2,863.8 ps (the heads' ``skid_valid`` into three payloads), 87,831 cells
   * - N
     - M, and the heads 60 um east of the centre in the middle rows
     - 65,057
     - -20.8 / -41.6 (the heads' ``in_ready`` to ``dec1_tready``)
     - 86,757; 2,731 at 250.8 um (M4 89.7%)
     - -65.7 / -818.9 ps, 86,868 cells
   * - K2
     - RTL 8d09f86; H's bands, the port enables in the port bands, the middle slices' ready free; tree without non-default rules
     - 60,389
     - -46.6 / -83.0 (the reset's fanout into the scoreboard)
     - 35,366; 2,556 at 306.7 um (M4 90.6%)
     - -18.8 / -68.8 ps, hold -2.5, 81,705 cells

   * - Q
     - K2's netlist and placement setup; the scoreboard (1,454 registers) in the gap between the third and fourth columns' landing bands, 52 um wide across the spine's height; the middle slices in the fourth column's middle rows (commit 1f2b740)
     - 60,389
     - -80.2 / -4,791.1 (the reset's fanout)
     - 14,177; 2,476 at 463.4 um (M4 88.1% at 458.3 um)
     - -106.7 / -7,311.3 ps (a request's user field through the scoreboard's release into the requests' state and the crossbar's selects), hold -3.9, 83,656 cells

   * - S
     - Q, and the requests (264 registers) in the scoreboard's band
     - 60,389
     - -83.3 / -1,513.2 (the mapping into the requests' state)
     - stopped with GRT-0229 (a vertical gcell edge past the router's usage limit), not looked into
     - -73.2 / -1,960.7 ps (the heads' ``in_ready`` to ``dec0_tready``), hold -99.7, 84,134 cells

A run K, J's netlist with the port enables in the port bands, was stopped
in placement when run J's trial route came in.

The payload copies (runs J, M, N) take the decoder buses' return off the
spine between the second column and the centre, but the trial route got
worse in each: the copies' band became the hot spot. In run M the logic
count at 243 um rose from 741 to 1,151 nets: the copies' skid
multiplexers and the landing buffers' multiplexers, placed between
registers that the bands set out evenly by name, so that one bit's
registers of the four decoders lie up to 100 um apart along the band. The
copies also cost 2,064 registers (87,831 cells after the tree against the
ceiling of 90,000) and a fanout that missed by 68.8 ps. They are not
adopted, and their RTL is not committed.

The control band (run L) squeezed the scoreboard into 21.6 um of height:
its own wiring then ran east-west and made a hot spot of its own. Not
adopted.

Run K2 is run H with the two RTL fixes of commit 8d09f86 (a copy of the port
enable for each edge; the packers' entries loaded whenever the packer is
ready, which takes slot 7's pixel-slice valid off the packers' clock-gate
enables) and the port enables in the port bands. Its trial overflow is 16%
below run H's, its tree stage the best of this RTL so far: -18.8 ps
(``u_xbar.select`` into the far landing buffers' entries and descriptors,
and the reset's fanout into the scoreboard), where run H had -30.7 ps on the
packer gates.

.. image:: pictures/gce_top_congestion_r30_k2.png

Run Q: the scoreboard between the east columns
-----------------------------------------------

The cut counts put the scoreboard (1,454 registers, placed by its logic
between 243 and 373 um in run H) in the middle of the decoder buses' double
run. Run Q sets its registers out in the one place east of the centre where
a band can span the spine's full height, the 52 um gap between the landing
bands of the third and fourth columns, so that its own wiring stays compact
(run L's band of 21.6 um had spread it east-west); the gather's middle
slices move from that gap into the fourth column's middle rows. The trial
route's total overflow falls to 14,177 (run K2: 35,366), the worst cut moves
to the scoreboard's gap (2,476 nets at 463.4 um, M4 88.1%), and the overflow
pushed over the slots falls from 6,503 to 1,180 in the congestion report
(``scripts/analysis/congestion_markers.py``), while the spine's own gcells
keep 12,717, spread over two bands at the centre and at the scoreboard
rather than one clump:

.. image:: pictures/gce_top_congestion_r30_q.png

After the tree, run Q has a class of its own: the release, decided in one
cycle from the requests' user fields through the scoreboard into the
requests' state and the crossbar's selects, now crosses from the requests
(placed by their logic near the centre) to the scoreboard's gap and back,
-106.7 ps (TNS -7,311.3 ps). Run S sets the requests out in the
scoreboard's band as well: the release loop then closes within the band,
TNS falls to -1,960.7 ps, and the worst paths move to the mapping's result
into the requests' state (-83.3 ps at placement) and the heads' registered
ready into the decoder ports (-73.2 ps after the tree); its tree stage's
hold figure, -99.7 ps, was not looked into. Neither run Q nor run S is
closed; the requests' band is not committed.

The flow's global-route stage on run Q's tree (4 threads) ended its first
call in 48 min 55 s at a total overflow of 27,261 (M2 8,313, M4 7,063, M6
11,749), less than half of run K2's 58,324; its report keeps 10,584 of
overflow on the spine's gcells, now in two bands (280 to 320 um at the
centre, 440 to 480 um and 520 um at the scoreboard and the middle slices),
and 5,060 over the slots. On that estimate setup reads -410.0 ps (the
release loop) and hold -414.1 ps; the stage's repair was stopped at the
landing and its database not saved. It is not yet a route for the detailed
router.

Run R took Q's bands with commit 1a8508d, in which each landing buffer kept
its connection's decoder one-hot beside it, loaded by the grant, for run
K2's remaining paths (the crossbar's select into the far buffers'
multiplexers). Synthesis gave 56,493 cells against 60,389 (the one-hot
AND-OR selection is smaller than the binary one), but at placement the
grant, now decided by the scoreboard between the east columns, reached the
far buffers' copies in its own cycle at -152.3 ps (``u_xbar.feed[7]``
through the scoreboard into slot 7's buffer, about 370 um). Run R was
stopped and the change reverted (c752623); a copy loaded a cycle later, from
the crossbar's select, needs the connection's first beat a cycle later too,
which is open.

Run K2's global route
---------------------

The flow's global-route stage on run K2's tree (flow/common/grt.tcl with
the top's route.tcl, 8 threads) ended its first call in 34 min 30 s, with
no rule to drop: total overflow 58,324 (M2 9,085, M4 10,312, M6 38,676),
10,087 congestion markers. On the routed estimate the design falls apart
where the router detoured: setup -459.7 ps (TNS -210,163 ps) from a request's
user field into the scoreboard with the launch clock 1,063.9 ps late, hold
-285.9 ps, and transitions up to 1,468.6 ps against the 320 ps limit on the
long nets that were pushed round the hot spot. The stage's repair on that
estimate was still running at the landing and was stopped; its database was
not saved.

A probe of the same first call with lower layer adjustments (M2 0.30, M3
0.25, M4 to M7 0.10, against 0.45, 0.35 and 0.15; 2 threads) ended in 28 min
23 s at a total of 20,493 (M2 5,450, M4 4,009, M6 10,939). Its report still
has 8,187 of overflow on the spine's gcells from 220 to 340 um and 6,562 on
gcells over slots 1 and 6, where no east-west wire can pass: 190 nets, among
them a leaf of the core clock, that the router pushed out of the spine.
Lower derating moves the problem to the detailed router; it does not remove
it.

None of these routes is fit for the detailed router. The spine's west half
carries each decoder bus twice, between the west registers and the heads
at the centre, and the requests' user fields to every landing buffer; the
copies that take the return off the spine (runs J, M, N) cost more in
their own multiplexers and registers than they saved, with the registers
set out by name. What remains open is a change of the microarchitecture or
of the bands' order, each to be judged by the trial route before a tree:
landing buffers and payload copies set out bit by bit in the order of the
slot's ``blk_tdata`` pins (the pins of one bus span 24 um in a scrambled
order, the bands 82 to 100 um), or heads whose payload does not return
west, for example the first two columns fed from the west registers with
the block's control a cycle later.

Flat timing at run K2's tree stage
----------------------------------

``scripts/flat_timing.tcl`` on run K2's tree-stage database (netlist and
placement-estimated parasitics written by ``scripts/flat_views.tcl``, one
session a corner) with the slot's sign-off netlist and parasitics of record
r20, func mode, propagated clocks; shift mode and TT were not run.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Worst paths
   * - SS
     - -62.7 / -7,845.4
     - -11.0 / -35.4
     - setup: the top's own scan chain's ``scan_out[8]`` in func mode (-62.7), ``u_xbar.select`` into slot 3's landing entries (-53.2), slot 4's chain end to ``scan_out[4]`` (-41.9, the slot-side item of record r23); hold: slot 5's ``pix_tuser`` into its pixel slice's skid (-11.0)
   * - FF
     - +107.9 / 0
     - -55.8
     - hold: slot 7's seam output into the seam hop's skid (-41.6 at the boundary)

What was not run
----------------

No run was routed in detail or signed off: each global route left overflow,
and the detailed route waits for a route without it. The global-route
stages of runs K2 and Q were stopped in their repair, after their first
call; run S's trial route stopped with an error that was not looked into. Flat timing ran on run
K2's tree stage only (SS and FF, func); scan shift and the own targets were
not run on these runs. The trial routes' pictures
of runs J, L, M, K2 and Q are in runs/pictures (``gce_top_congestion_r30_*.png``).
