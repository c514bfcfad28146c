Top built by make through global route on the slot of record r17
================================================================

Run: ``make flow-grt-gce_top FLOW_THREADS=8`` in the checkout, RTL of commit
a48ab4d (the top's register arrays packed), top flow of commit 3a70716 (output
port buffers, the register tree's branch buffers at their loads' centre,
20 ps steps to the median, the trunk's half-step stop, the slot grid's 1 um
halo), on the views of the slot of record r17 (before its hold ECO). The
detailed route was not started: the global route still misses setup.

Figures are the flow's own, at SS on the placement estimate (placement, tree)
and on the global route's estimate, with the scan enable and test mode held
(func mode).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - r13, same stage
   * - Placement
     - -74.9
     - -289.5
     - +10.9
     - 51,294
     - 74.61%
     - -91.0
   * - Tree, repaired
     - -112.4
     - -1,540
     - +9.1
     - 63,958
     - 75.39%
     - -153.6 / hold -7.0
   * - Global route
     - -215.6
     - -12,249
     - -12.9
     - 63,958
     - 75.39%
     - -251.2
   * - Global route, repaired
     - -101.8
     - -929.6
     - -3.7
     - 64,468
     - 75.41%
     - -141.8 / -31,398 / -11.1

Global route: no overflow after the first route or after the incremental
one.

Tree stage: 54 branch buffers moved to their loads; the registers' arrivals
ran from 462.8 to 627.0 ps before the steps and from 509.4 to 627.0 ps after
them (355 step buffers, median 521.4 ps); the register mean came to 563.2 ps
against the slots' pins at 292.4 to 294.8 ps plus their 265.3 ps of
insertion (one trunk delay buffer); 2 registers on upper tree nets got their
own buffer; hold repair inserted 6,106 buffers (r13: 3,931), and 7,184
hold-type cells stand after the global route.

After the repaired global route 51 endpoints miss setup: 20 column counters
of the scoreboard (record r16's sign-off: 762), 13 slot ``blk_tuser``
inputs, 9 clock-gate enables, 7 of the scoreboard's neighbour flags
(``up_ok``, ``left_ok``) and 2 others. The worst path runs from
``u_slot4/blk_tready`` (448 ps after the slot's clock pin, inside the slot)
through the crossbar's selection logic into a clock gate's enable; the gate
is clocked 400 ps after the clock port, 160 ps ahead of the registers' mean
arrival, and its setup time is 64 ps.

The make flow has not yet routed this top; record r16's route of the r13 top
took 3 h 23 min.

An RTL trial not adopted
------------------------

A registered slice on each slot's pixel stream ahead of its packer
(``gce_slice``, 94 bits) was written to split the 440 um from the westmost
slots to the packers. The bench passed on it (12.474 pixels per cycle) and so
did the RTL check on a floorplanned top, but synthesis grew from 48,407 to
52,953 cells (12,074 flops against 10,546), and the top's own logic was
already at 44,437 of its 45,000 cells (sign-off size check, record r16). The
change was taken back before any commit.

A tree-stage trial not adopted
------------------------------

From this run's placed database (scratch folder, 4 threads), the tree stage
with every clock gate of more than 24 registers cloned, one copy for each
group of up to 24 nearby registers (302 copies), so that each copy would head
a single leaf: after the tree's repair WNS -134.9 ps and TNS -22,511 ps
(this run: -112.4 and -1,540), with 65,547 cells. The copies came out at the
registers' level of the tree, and their registers a leaf behind the others.
The trial stopped there; the change was taken back before any commit.
