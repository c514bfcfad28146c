Top flow: port leaves split by register count, and the clock ECO's rounds on the slot
====================================================================================

Run G's sign-off (record r42) reads the top's ``core_clk`` port registers up
to 76.1 ps from the clock's mean arrival at SS (398 of 1,202 over the
specification's 44.4 ps), and its arrivals put the worst group on one port
leaf buffer of the tree stage that drives a decoder's 129 west registers
(record r44). *Beverley-GCE specification*, section Clock structure, holds
each port register within 5% of the period of the mean arrival at every
corner. This record gives the tree stage's change for that group, the
stage's leaves and the port registers' offsets with and without it on one
placement, and the clock ECO stage's rounds on the slot's routed database.
The build folder did not survive a change of machine, so both levels were
built again by make from an empty folder. No top was routed in this
record: run G (record r42) stays the top's layout of record, and no top
layout has been built through the tree stage's change or through 7_clock.

What changed
------------

- Commit 0198deb, ``flow/gce_top/stage_cts.tcl``: the late port registers of
  one interface under one upper net are split across their longer side until
  each part lies within a leaf's reach and holds no more registers than a
  leaf of the tree (``cts_cluster_size``, 24). Each part gets one leaf
  buffer and no subtree, so the count bounds its load. Before, a part stayed
  whole once it lay within twice a leaf's reach, however many registers it
  held.

Slot rebuild
------------

``make build/flow/gce_slot/7_route.odb FLOW_THREADS=13`` from an empty build
folder on a new machine, 17:52 to 20:11 (UTC, 2 h 19 min): synthesis 42,017
cells and 8,373 flops, the end of the global-route stage at 18:11 (setup
+10.0 ps, hold -3.0 ps on the flow's estimates, 63.34%), detailed route
18:11 to 20:11 with violations 14,544, 1,781, 1,110, 33, 1, 0, as in records
r40 and r44. The slot's views were then written from its detailed route
(``FLOW_ABSTRACT_STAGE=7_route``, one session a corner, 20:30 to 20:31), not
from its final database: the slot's hold ECO (8_eco, 2 h 13 min on 8 threads
in record r45) and final stage were not run. The slot was not signed off in
this record.

Clock ECO rounds on the slot
----------------------------

Both tests run the 7_clock recipe's steps (mk/flow.mk) with a scratch
script outside the repository on a copy of the slot's ``7_route.odb``:
sign-off's parasitics check (``signoff run ... --only parasitics -j 2``) on
a copy of the slot's configuration that names the round's input, then the
stage's script with ``FLOW_BLOCK=gce_slot``, then the recipe's check that
the round's database exists.

Window 40 ps and hold margin 5 ps, the stage's own settings, unchanged
script, 4 threads, 20:30 to 20:53:

- round 1: parasitics 20:30 to 20:36; the stage 20:36 to 20:41. Port
  registers before: SS mean 343.5 ps, worst +36.4 ps, FF mean 209.5 ps,
  worst +28.9 ps, none over 44.4 ps; setup WNS +15.7 ps, hold WNS -5.3 ps
  in func mode on the stage's own timing. No leaf spread, no gate stepped,
  no register moved, no delay cell: "no net changed, no detailed route",
  and ``7_clock_1.odb`` written.
- round 2, on ``7_clock_1.odb``: parasitics 20:41 to 20:48, the stage 20:48
  to 20:53, the same figures, ``7_clock_2.odb`` written. The recipe's check
  passed after each round.
- ``7_route.odb``, ``7_clock_1.odb`` and ``7_clock_2.odb`` hold the same
  116,773 instances (59,119 of them fillers and decaps) and the same 55,302
  nets with wires; the written files are 1.0% smaller than the input.

Window 20 ps and hold margin 30 ps, so that every step acts (as in record
r45), 7 threads, from 20:56: round 1 planned what record r45's did (three
single registers moved, 181 delay cells named ``holdeco_1_*``, 376 nets to
route again; worst port register +23.1 ps at SS after), took every signal
wire out and started the detailed route from the guides in a session of
its own at 21:13. Its first pass ended with 14,515 violations after about
48 minutes. The run was stopped at 22:04, in the first optimization
iteration, to free the threads for the top's control below: at that rate
the route would have ended after this record had to be written. No round
that moves anything has yet written a database.

The top: tree stage with and without the split
----------------------------------------------

``make build/flow/gce_top/5_cts.odb FLOW_ABSTRACT_STAGE=7_route
FLOW_THREADS=8`` (synthesis earlier, 60,578 cells, 14,735 flops and 131
clock gates, as in records r40 and r44): floorplan 20:31, power grid 20:36,
placement 20:56, tree stage 21:40. The placement reads setup -67.4 ps (TNS
-1,630 ps) and hold -115.0 ps on the flow's estimates, against run G's
-48.9 ps and +10.6 ps (records r40 and r44): the slot's views here come
from its detailed route, without the hold ECO's delay cells, so this
placement is not run G's and its figures are not comparable with run G's.

The control ran the tree stage of commit bc580e6 (before the change) on the
same ``4_place.odb`` in a scratch folder, on 1 thread. Both tree stages end
at setup -111.2 ps (TNS -23,018.6 ps) and hold -255.9 ps on the flow's
estimates, 76,110 and 76,103 cells.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Port leaves
     - Worst port register at SS, placement estimates
     - Over 44.4 ps (SS / FF)
   * - bc580e6 (control)
     - 4: 129 of decoder 1's west registers on one, three single registers
     - +202.5 ps (``g_decoder[1].west_data[101]``), mean 734.8 ps; FF +159.6 ps
     - 133 / 133
   * - 0198deb (split)
     - 11: decoder 1's 129 on eight (16 registers each, one with 17), the
       same three single registers
     - +195.0 ps (``g_decoder[1].west_data[98]``), mean 734.7 ps; FF +157.7 ps
     - 133 / 133

The figures come from a scratch probe outside the repository that loads the
stage's database, estimates parasitics from the placement and measures
each port register's arrival with the procedures of the clock ECO stage
(``arrivals``, ``port_registers``). At the tree stage the split takes 7.5
ps off the group at SS. The rest of the group's lateness lies above the
leaf: on the worst path the group's clock gate ``_100078_`` is clocked
774.6 ps after the clock's edge (1,663.5 ps against the edge at 888.9 ps in
the report), and
its root buffer ``clkbuf_0__054872_`` drives 24 loads. The global-route
stage balances leaves on the global route's parasitics; its figures
follow.

``make build/flow/gce_top/6_grt.odb FLOW_ABSTRACT_STAGE=7_route
FLOW_THREADS=7`` from the new tree stage (21:44), and the control's
global-route stage (``flow/gce_top/stage_grt.tcl``, unchanged) on the
control's tree in its scratch folder on 7 threads (22:04):

.. list-table::
   :header-rows: 1

   * - Global-route stage, flow's estimates at SS
     - bc580e6's tree (control)
     - 0198deb's tree (split)
   * - first global route: WNS, TNS, hold WNS
     - -378.9 ps, -318,328 ps, -322.7 ps
     - -291.2 ps, -302,990 ps, -294.6 ps
   * - congestion markers after the first global route
     - 175
     - 176
   * - routed leaf balance, ``core_clk`` sinks at its first pass
     - 592.2 to 812.4 ps (90th 715.0), target 654.3 ps, 438 leaves early
     - 591.2 to 775.5 ps (90th 703.4), target 643.4 ps, 492 leaves early
   * - step buffers of the balance
     - 787
     - 774
   * - gate steps lifted ahead of their clock pins
     - 90 gates, 554 steps out, 156 in
     - 105 gates, 622 steps out, 158 in

Both global-route stages then stopped at the same step, the incremental
route after the gate steps are lifted (``global_route -end_incremental``
after ``lift_gate_steps``), with::

    [ERROR GRT-0267] Net clknet_0__054789__copy_2 has disconnected segments.   (control)
    [ERROR GRT-0267] Net clknet_0__054819__copy_1 has disconnected segments.   (0198deb)

Each named net is the clock net below a clock gate that placement's repair
cloned (``_copy_N``), and ``lift_gate_steps`` takes steps out of such nets
with ``remove_buffers`` inside the incremental route, where the global
router merges the routes of the nets it joins. The OpenROAD pull request
"grt: fix layer stack when merging nets" describes GRT-0267 from that merge
where the removed buffer's pins lie in one routing cell on disjoint layer
ranges; whether the installed OpenROAD has that fault was not traced here.
The stop does not come from the split, since the control stops the same
way; run G's global-route stage (records r40 and r44, on the slot's final
views) passed this step. No global-route database was written, so the port
registers' offsets at the end of the stage, the routed top and sign-off's
clocks check on the new tree are not recorded. The stop is an open item of
the flow: a top built on these views does not pass its global-route stage.

Not run
-------

- The slot's hold ECO, final stage and sign-off on this machine; the end of
  the top's global-route stage (stopped, above), its detailed route, 7_clock, threshold-voltage ECO, final stage, GDS and
  sign-off; flat timing and the project's own checks on a new layout.
- ``make signoff`` from a clean checkout to its end. On this machine the
  slot alone took 2 h 19 min to the end of its detailed route on 13
  threads; its hold ECO and views, the top's stages to the end of its global
  route (about 2 h on 6 to 8 threads, records r44 and this one), its
  detailed route (1 h 36 min on 6 threads, record r42), a route of the whole
  top again in each round of 7_clock that moves anything, and both sign-off
  runs come on top, more than one 8-hour session holds.
