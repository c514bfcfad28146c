Top: register stages along the spine, placed and globally routed
=================================================================

Record r33 found the crossbar without the register stage at each slot
column that the specification plans (design review, row F1), and the
gather's merge reaching each slot's pixel slice, up to 400 um away, in one
cycle (row F2). This record changes the RTL for both, with records r33 and
r34 as the reasons, and takes the top through synthesis, placement, the
tree and the first call of the global route on it. The change is not
adopted: the global route overflows by 40,505 where the old RTL's
overflowed by 2,554 to 2,767, and the RTL stays out of the main line. Slot of
record r20; the flow of record r34 (no hold repair at the tree), with the
floorplan bands and the trunk step below. Figures are the flow's own at SS
unless a line says otherwise; the flow ran on 4 threads to placement, 6 for
the tree and 8 for the global route.

The change
----------

In short:

* The decoder heads keep a copy of their flags and a registered ready beside
  the payload in the west, so the payload's clock gates and ``decN_tready``
  come from registers there. Each landing buffer loads its own copy of the
  connection at the grant, so its multiplexer select and entry enables come
  from its own registers. The four decoder buses and descriptors are
  registered once more for the third and fourth columns
  (``u_xbar.column2_*``), whose buffers hold five entries; the others hold
  four. The release loop stays at four cycles.
* Each slot's pixel transfers reach its packer by credits: a sender beside
  the slot, one register stage for each slot column crossed
  (``u_gather.g_pack[s].g_hop[h]``: two for slots 0 and 7, one for 1 and 6),
  and a receive buffer of 4 + 2 x hops entries beside the packer.
* The floorplan placed the new stages by name, in bands of the spine's
  middle rows: the crossbar's stage halfway from the heads to the fourth
  column (x = 267.2 to 297.2 um), the gather's stages in the second and third
  columns. A first placement had the crossbar's band over the gather's and
  failed DPL-0033 with 64 overlaps. ``flow/gce_top/regions.tcl`` now stops on
  bands that overlap; the check was seen to fail on a copy with the
  crossbar's band moved into the centre band.
* The tree stage's trunk step (``flow/gce_top/stage_cts.tcl``), which delays the slots' two trunk halves when
  the registers are later than the slots, inserts a step at each half's own
  input when the repeaters of the long runs leave the halves on nets of
  their own (the stage stopped with ODB-1200 on this netlist, whose
  registers came 124 ps after the slots, the first to need that branch).

Verification of the changed RTL: the bench's twelve runs pass (12.504
pixels per cycle for the workload, 12.528 before), with two new runs, ``hop_rate`` and ``hop_stall``,
written from the specification, that fail on a credit one short, a receive
buffer one entry short, a dropped beat and an output held for ever; the unit
bench passes its eleven cases (the release loop at four cycles over 652
releases), and the four-state simulation passes. The change was reviewed
against the requirements and the changed documents, with three minor
findings and no serious one: the crossbar stage's two hops are about 255 and
260 um, against the 250 um of one cycle; the specification's Floorplan text
was stale on the stages' bands; and its Verification table lacked four runs
(fixed on the main line with the bench runs). Sign-off's design, bench,
coverage and mutant checks passed on this RTL (mutants 2 of 2, the one known
survivor in the slot's seam store), and so did the early check of its
synthesized netlist.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL 8d09f86 (record r30, run K2)
     - This RTL
   * - Cells with buffers
     - 60,389
     - 76,897
   * - Flops
     - 14,691
     - 21,948
   * - Clock gates
     - 131
     - 201

The 7,257 flops are those the two changes count: 4,836 in the gather (the
receive buffers' 44 entries of 94 bits are 4,136 of them) and 2,424 in the
crossbar and heads (landing entries 1,536, the stage 752). Within the
specification's ceiling of 90,000 cells.

Placement and tree
------------------

Placement reads -121.9 ps (TNS -6,051.6 ps), against -23.3 ps for run T
of record r31 on the old RTL. The worst class is new: the scoreboard's grant
into the landing buffers' copies of the connection (``u_xbar.g_land[s].
u_land.source``, 26 endpoints), whose grant logic of about 14 cells starts at
the crossbar's state at the centre and ends 170 to 300 um away; the release
loop's requests and the scoreboard's credits follow (-67.9 and -64.0 ps)::

  -121.9 u_xbar.feed[1] u_xbar.g_land[2].u_land.source[0]
  -118.5 u_xbar.feed[1] u_xbar.g_land[7].u_land.source[0]
  -95.4  u_xbar.feed[1] u_xbar.g_land[7].u_land.source[1]

The tree's registers came 124 ps after the slots' clock pins plus their
insertion (782.1 against 658.4 ps), and the trunk took five delay steps.

Global route
------------

The first call of the global route::

  Total         10424954       2918379           27.99%            20 /  4 / 40505
  route: 10014 congestion markers after the global route
  metric: utilization_pct 78.57
  metric: cells 95255
  metric: wns_ps -315.8
  metric: tns_ps -317285.0
  metric: hold_wns_ps -380.8
  balance routed: core_clk pass 0, 21158 sinks from 861.1 to 1177.2 ps (10th 917.5, 90th 1056.0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (record r34, RTL 8d09f86)
     - This RTL
   * - Cells after the tree
     - 80,596 (run X)
     - 95,255
   * - Tree stage: setup, hold (ps)
     - -17.2, -14.0 (run X, with hold repair)
     - -83.9, -151.4 (no hold repair)
   * - First global route: total overflow, markers
     - 2,554
     - 40,505, 10,014
   * - First global route: setup, TNS, hold (ps)
     - -272.5, -73,210, -172.7
     - -315.8, -317,285, -380.8
   * - Registers' clock on the global route's estimate, 10th to 90th percentile (ps)
     - 637.8 to 760.4
     - 917.5 to 1,056.0

The stages and deeper buffers add 14,659 cells to the top after the tree,
most of them in the spine, which the old RTL's global route already filled to
a total overflow of 2,554. The overflow grows fifteen-fold, the clock's
leaves routed round it arrive about 280 ps later than run G's, and setup
and hold at the first call are worse than any run of records r31 to r34.
The rest of the stage (balance, repairs) was still running when this record
was written; its figures are not part of the decision.

Not adopted, and why
--------------------

Each added hop and entry is a register that the spine must hold and route
between the slot rows, and this change adds 7,257 of them. A leaner form of
the same idea is the next attempt: stages and credits only where a path
crosses more than one column (the gather's slots 0, 1, 6 and 7; the fourth
column's landing buffers), stage registers without the lead cycle, and the
grant's copy beside the landing buffers decided a cycle ahead in the
scoreboard so that the release loop keeps four cycles without the long grant
path that placement showed. Design review rows F1 and F2 stay open with this
record as their first attempt.

Not done
--------

Not routed in detail; no flat timing; the gather and crossbar stages'
congestion not mapped by unit.
