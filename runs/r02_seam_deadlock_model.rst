Seam credits and the edge rendezvous
====================================

Run: ``make model`` (rumur, 2 threads) on the models of the seam link and the
scoreboard pipeline, with SEAM_DEPTH from 1 to 4, then the top bench.

With the release rule as first written (a release takes a seam credit of the
next slot), depth 1 deadlocks in the small geometry: two seams each hold the
credit that the other's consumer needs. Depths 2 and 3 pass there. In a wide
geometry, where a tile is at least as wide as the ring of slots, every fixed
depth deadlocks. A fast left decoder fills a store with seams for rows that a
slow right decoder reaches later, and the right decoder then needs a credit of
that same store. With three block rows, depth 4 deadlocks too. In the engine
this is reached at 90 degrees with 256x256 tiles in a grid three tiles tall.
Removing the credit does not help: pure backpressure at depth 2 also
deadlocks in the wide geometry.

A block whose right neighbour lies in another tile is now released only while
some decoder offers that neighbour (commit 7092d68). Every seam whose consumer
is not yet released then belongs to another decoder's offered block, so a
store of DECODERS entries is enough.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - seam_msgs (2 slots, two tiles of 2 columns, 2 rows)
     - 278,064
     - 11 s
     - pass
   * - seam_msgs_wide (tiles 3 columns wide)
     - 813,616
     - 39 s
     - pass
   * - scoreboard_pipe
     - 269,664
     - 112 s
     - pass
   * - any model, SEAM_DEPTH 1
     - 
     - 
     - deadlock (bad-input run)

The cost on the workload is small, since the second image in flight keeps the
slots busy while a right-hand decoder waits at a tile edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (684dc37)
     - After (7092d68)
   * - Workload, pixels per cycle
     - 12.676
     - 12.565
   * - Top cells, slots as black boxes (yosys, generic)
     - 30,805
     - 31,052

The rule makes a limit explicit: tiles side by side in one output row must
come from different decoders, so an output row holds at most four tiles. The
models have one row of tiles, two decoders (three in variants), no commits,
resets or pixel data, and the pipeline model has no liveness proof.
