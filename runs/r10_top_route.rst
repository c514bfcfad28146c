Top on the routed slot's views
==============================

Runs: ``make flow-grt-gce_top`` (8 threads) with the RTL of commit 303edc9
on the views of the routed slot of record r09, through placement; then the
clock-tree and global-route stages run by hand with the same environment
(``FLOW_BLOCK=gce_top FLOW_OUT=build/flow/gce_top openroad ...
flow/common/cts.tcl``), with the scripts of commits 39b11ac and 639ccf4,
because make would first have rebuilt the slot after its own scripts changed.

Placement on the routed slot's views read -72.3 ps (TNS -770 ps), in the
scoreboard's lookup, against -44.5 ps for the same RTL on the placed slot's
views before the ``core_clk`` pin was moved inside the die (commit 68a2892).

The slot view's ``max_clock_tree_path`` is 312.6 ps at SS, and the tree
builder clocks the eight slot pins that much ahead of the top's flops. The
top's flops then arrive late and far apart::

    balance: pass 0, 9775 registers from 601.2 to 765.2 ps, target 677.5, 252 leaves early
    balance: pass 3, 9775 registers from 660.2 to 765.2 ps, target 677.5, 0 leaves early
    balance: 322 delay buffers

The leaf balancing of record r08, with the slot pins left out, raised the
early leaves, but the late tail stays, and the top's 105 ps of spread left
7,088 endpoints short of hold at FF, most of them scan shift paths from one
chain flop to the next. Repair stopped at its 20% buffer limit::

    [INFO RSZ-0046] Found 7088 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12123 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree and repair
   * - WNS / TNS (ps)
     - -72.3 / -770
     - -164.2 / -1,738
   * - Hold WNS (ps)
     - -8.0 (ideal clock)
     - -37.0
   * - Cells
     - 50,807
     - 65,230
   * - Utilization with the slots
     - 76.6%
     - 77.3%
   * - SLVT share
     - 3.7%
     - 4.7%

After the tree the worst setup paths are func-mode paths from the north
scan ports to the slots' scan inputs (``scan_in[4]`` to ``u_slot4/scan_in[0]``
at -164.2 ps, ``scan_in[0]`` to ``u_slot0`` at -119.2 ps), whose 400 ps
input budget and the wire across a slot row leave no room, and the slots'
pixel outputs into the enables of the gather's clock gates
(``u_slot0/pix_tvalid`` at -112.0 ps).

The top's first global route with 50 rip-up rounds and timing weights was
still running after half an hour and was stopped. The stage now runs 15
rounds and leaves what overflow remains to the detailed router, but two runs
of it, with and without timing weights, were still in FastRoute's maze
routing (``mazeRouteMSMD``, seen in gdb) after 55 and 50 minutes. A probe of
the same database with three rounds and no timing weights finished in 17
minutes and shows where the demand is::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1114753        368858           33.09%             2 /  0 / 168
    M4             1702194        648299           38.09%             3 /  0 / 191
    M6             1129237        281997           24.97%             2 /  0 / 90
    M7             2373426         10451            0.44%             0 /  0 /  0
    Total          9657175       1774398           18.37%             7 /  0 / 449

Against the trial route of the placed top (143 overflowing gcells, commit
68a2892), the tree and the 12,123 hold buffers tripled the overflow, all of
it on the horizontal layers in the spine. The next run needs a lighter hold
target for the scan shift paths (or chains ordered along the tree's
branches), and a spine one row pitch taller if the overflow stays.

The top's cells after the tree, with the hold buffers, all stand in the spine
and the two strips; the spine's centre holds the scoreboard, the crossbar and
the gather's merge, and that is where the global route spent its rounds.

.. image:: pictures/gce_top_cts.png
