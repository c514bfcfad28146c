Slot clock tree and global route
================================

Runs: ``make flow-grt-gce_slot`` (8 threads), three times on the placed slot
of record r06 with the RTL of commit 303edc9, as the clock-tree stage changed
(flow commit 67496a6 for the last). Timing is at SS for setup and FF for hold,
5% OCV, propagated clocks, with placement-estimated parasitics at the tree and
global-route parasitics after it.

The first tree hung the six SRAM clock pins straight onto the nearest register
leaf, 44 to 78 um away, because the tree builder otherwise gives macros a tree
of their own clocked well apart from the flops. An sta run of the slew at
every clock pin then read 362 ps at TT on the SRAM pins. Each SRAM now has its
own BUFx8 beside its clock pin, driven from that leaf.

The second tree showed what the port budgets do with skew. Register arrivals
at SS spread from 325 to 407 ps, and the ``at_mean_arrival`` reference sits
near the top of that range, so the input registers of ``blk_tdata``, which
are early, lost up to 65 ps of their 355 ps inside the slot. Global route
ended at -43.2 ps on those paths, each carrying hold buffers as well::

    Startpoint: blk_tdata[45] (input port clocked by core_clk)
    Endpoint: u_loader.head_data[45]$_DFFE_PP_
                      395.5  395.5   clock network delay (propagated)
                      533.4  928.9 ^ input external delay
    ...
                      330.2 1219.1   clock network delay (propagated)
                              -43.2   slack (VIOLATED)

The clock stage now delays every register clock pin whose leaf reaches it
more than 12 ps ahead of the tree's median (``flow/common/balance.tcl``),
with a BUFx4 ahead of those pins, in up to four passes against the first
median. In a trial on the bare tree the spread fell from 82 ps (325 to
407 ps) to 54 ps (347 to 401 ps), with p5 to p95 from 342-396 ps to
351-389 ps. On the flow's tree, with the SRAM buffers, 230 delay buffers
were placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs on a leaf
     - SRAM buffers
     - SRAM buffers and leaf balance
   * - Tree stage WNS / TNS (ps)
     - -0.5 / -0.9
     - +5.5 / 0
     - +8.9 / 0
   * - Tree stage hold WNS (ps)
     - -4.2
     - -21.4
     - +10.0
   * - Hold buffers at the tree
     - 2,545
     - not counted
     - 4,178
   * - Global route WNS / TNS before repair (ps)
     - -125.9 / -9,283
     - -100.8 / -3,812
     - -52.8 / -1,016
   * - Global route WNS / TNS after repair (ps)
     - -8.3 / -140
     - -43.2 / -2,655
     - +8.2 / 0
   * - Hold WNS after repair (ps)
     - -2.0
     - -0.7
     - +2.0
   * - Cells after repair
     - 54,623
     - 54,735
     - 53,925
   * - Utilization after repair
     - 63.3%
     - 63.4%
     - 63.1%

Global route had no overflow in any run. Most hold buffers sit on the scan
chains, whose shift paths are timed with the scan enable left free, since a
direct QN to SI link needs 18 ps (8 ps uncertainty and the 10 ps margin) of
delay wherever the capturing flop's clock is not earlier.

The first global-route stage stopped at its incremental route after repair
(GRT-0116), because the first route needed extra rounds to clear its last
overflow and the incremental route runs none. Repair now comes first, then
``global_route -start_incremental``, legalization and
``-end_incremental -allow_congestion``, which reported no congestion marker.
