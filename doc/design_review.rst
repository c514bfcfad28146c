==========================
Beverley-GCE design review
==========================

The plan of Beverley-GCE was reviewed twice before design work, each time by
reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it, from area, pin counts and budgets to
the design's own hazards, and reported only faults that a case could show.
Rows R1 to R10 come from the first review and rows S1 to S5 from the second.
The plan was changed as the table states, and *Beverley-GCE specification*
and *Beverley-GCE interface* describe the changed design.

The fifth column names the testbench run (*Beverley-GCE specification*,
section Verification), the protocol model (``make model``) or the flow run
that covers the case, and the last its result at the commit named. The
bench's eleven runs and the models passed on commit c78a7cc.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - R1
     - A bank of one 64-bit SRAM needs about 640 cycles to load a block, which
       limits the workload to about 9.5 pixels per cycle.
     - serious
     - Each bank is two 256x64 macros with luma and alpha words interleaved
       by parity, 128 bits a cycle, so a load takes 384 cycles.
     - ``workload`` (load cycles, ``pixels_per_cycle`` at least 12)
     - pass, 12.528 pixels per cycle (c78a7cc)
   * - R2
     - Column 7 is fed by decoders 0 and 2 and column 8 by 1 and 3, so a
       queue on the 7 to 0 hop gives image 1's seam to image 0's block.
     - serious
     - Every seam has a header (image, row, column), and the receiving slot
       stores and reads seams by that tag.
     - Protocol model (tile seam, wrap hop), ``skew``
     - pass (model, c78a7cc bench)
   * - R3
     - Slot 7 sends the right seam of the last column, which nobody reads.
       The store fills and the engine stops after a few rows.
     - serious
     - A right-edge block sends no seam and a last-row block writes no upper
       seam. Completion waits only for seams that are sent.
     - Protocol model (canvas edge), ``crop``, ``workload``
     - pass (model, c78a7cc bench)
   * - R4
     - Pixel (0, 0) of block (1, 1) needs the bottom right chroma sample of
       block (0, 0), which neither seam holds.
     - serious
     - The upper seam that a block writes carries the last sample of its own
       left seam, the corner for the block below.
     - ``orientations`` (distinct chroma at block corners)
     - pass (c78a7cc bench)
   * - R5
     - With a 1-bit image tag and image ``k`` stalled, a block of image
       ``k + 2`` is released on image ``k``'s completions.
     - serious
     - A 2-bit image number. Two images are open at most, and a block of a
       third waits until the older one closes.
     - ``stall`` (across three images), protocol model (two images)
     - pass (c78a7cc bench, model)
   * - R6
     - Both outputs held off for 5,000 cycles with every block in order bring
       the order-fault count to its limit.
     - serious
     - The counter runs only while every slot is idle and an offered block
       waits for a neighbour.
     - ``backpressure``, ``stall`` (no fault), ``order`` (fault and ``irq``)
     - pass (c78a7cc bench)
   * - R7
     - With an asynchronous reset and synchronous flops, ``tready`` and the
       register behind it reset on different edges, so a beat is taken into
       a register that is being reset.
     - serious
     - The core reset is synchronized on both edges and sent through a timed
       tree. Each ready is forced low from one cycle before reset until one
       cycle after.
     - ``reset_mid``, ``reset_min``, four-state reset simulation
     - pass (c78a7cc bench, four-state)
   * - R8
     - The register block leaves reset two cycles after the bus master, so
       the first access after ``ahb_hresetn`` is lost.
     - serious
     - ``ahb_hresetn`` is synchronous to ``fabric_clk``, timed as an AHB input
       and registered once.
     - ``registers`` (write and read in the first cycle after reset)
     - pass (c78a7cc bench)
   * - R9
     - The slot outline and 8 um channels are off the placement and track
       grid, so R0 and R180 copies do not share tracks.
     - minor
     - Every outline, channel and strip is a multiple of 1.728 um across and
       8.64 um up. The slot is 146.88 x 129.6 um (resized from 126.144 x
       103.68 um for 56% starting utilization), the channels 6.912 um.
     - Floorplan check in CI
     - pass (CI of the last landing)
   * - R10
     - The spine count leaves out TUSER, control and configuration, so a
       40 um spine fills M4 and M6 past 70%.
     - minor
     - The spine is 51.84 um, derived from the full net count and confirmed
       by global routing before the outline is frozen; the global route of
       the placed top after its clock tree overflowed in the spine (record
       r10), so it grew one step to 60.48 um (record r11). After the
       closure changes M4 read 73.3% there (record r31) and the global
       route overflowed (records r31 to r34), so it grew a second step to
       69.12 um, from the south margin within the die of commit 6346819 (record r36).
     - Global route of the first placed top (congestion map, overflow);
       trial and flow global route of the top on the closure RTL
     - M4 64.4%, M6 56.9% (r11); no overflow after the tree (r22); at
       69.12 um M4 67.4%, M6 59.8%, global route total overflow 347 at the
       first call and no marker after the incremental route (r36)
   * - S1
     - A core reset alone clears the slots' configuration, and nothing
       restores it, so later images use the reset values.
     - serious
     - After every core reset the core fetches the last committed snapshot
       from the fabric registers and broadcasts it before decoder ``tready``
       rises.
     - ``reset_mid`` (core reset in mid-traffic with a configuration other
       than the reset values)
     - pass (c78a7cc bench)
   * - S2
     - A decoder that is late with the upper tile leaves every slot idle
       while the lower tile waits, and the order fault is raised on correct
       traffic.
     - serious
     - The counter runs only when the missing neighbour lies in the offered
       block's own tile.
     - ``stall`` (late decoder, no fault), ``order`` (fault and ``irq``),
       protocol model
     - pass (c78a7cc bench, model)
   * - S3
     - Cropping is applied only at the canvas edge. Tiles 480 wide leave
       padding pixels inside the canvas at each tile seam.
     - serious
     - Each block carries its valid area in ``blk_tuser`` and pixels are
       clipped to it. Right and bottom seams come from the last valid chroma
       samples.
     - ``crop`` (480-wide tiles side by side)
     - pass (c78a7cc bench)
   * - S4
     - No rule ties a configuration to an image, so a commit can land in the
       middle of one.
     - serious
     - A commit is applied only when no image is open and every slot is idle,
       and no image opens while a snapshot is pending. Software commits before
       it starts the image's decoders.
     - ``orientations`` (back-to-back images with different configurations)
     - pass (c78a7cc bench)
   * - S5
     - A block wholly outside the cropped canvas is released to a slot that
       cannot place it, and the slot hangs.
     - serious
     - The top accepts and drops such blocks. They get no release, seam or
       pixels and count for no neighbour or completion.
     - ``crop`` (a grid of 80x48 tiles cropped to 200 x 80, so the last
       block of each tile row lies wholly outside), ``orientations``,
       ``reset_min``
     - pass (c78a7cc bench)

Block flow control by credits
-----------------------------

The block flow control between the decoder heads and the slots was changed
after the RTL freeze, because record r22 timed a slot's ``blk_tready`` into a
decoder head's clock-gate enable across the die in one cycle (-161.7 ps at
sign-off, -306.5 ps flat). The change (section Release of *Beverley-GCE
specification*) was reviewed by a reviewer who had no part in it, with the
requirements, the changed specification and interface and the RTL, for
faults at limits, errors and mode changes. Rows C1 to C6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - C1
     - A grant to a slot whose landing buffer still drains would reload
       ``blk_tuser`` while the last beats of the block before are still to
       enter the slot. The RTL prevents it (a slot is busy until every
       credit is home), but a mutant that ends the busy state with the
       connection passes every bench run, because the slot reads the
       descriptor only with the first beat.
     - minor
     - No change to the design's function. An assertion in the landing
       buffer, left out of synthesis, checks that ``blk_tuser`` holds from
       the first beat of a block to its last, beside the credit invariant
       and the buffer's bounds.
     - ``landing`` and every other run (descriptor monitor)
     - pass; the check fails on a copy whose slot is free while credits are out (85cec11)
   * - C2
     - The specification still described eight registered selects, and
       gave neither the buffer depth nor its derivation.
     - minor
     - Section Release gives the loop's cycles, the depth of three derived
       from them, the invariant and the busy rules. Any register added to
       the loop needs a fourth entry.
     - Document change
     - done (b72edad)
   * - C3
     - The decoder stays connected until its slot's credits are home, which
       the registered descriptor no longer needs (a scratch crossbar bench
       moved 3.938 beats a cycle with the wait and 3.963 without).
     - minor
     - Kept. Releasing the decoder at its last beat lowered the workload
       from 12.528 to 12.078 pixels per cycle in the top bench, for a cause
       not analysed. The request's comments describe the wait.
     - ``workload`` (12.528 pixels per cycle)
     - pass, 12.528 pixels per cycle
   * - C4
     - The slot's bench list did not name ``gce_land``, so the slot's own
       bench build stopped.
     - minor
     - Added.
     - Sign-off bench of the slot
     - pass (sign-off bench of the slot)
   * - C5
     - Nothing placed the landing buffers beside their slots or the
       connection state at the spine's centre, and each buffer entry's
       clock-gate enable comes from registers at the centre, one hop away.
     - minor
     - The top places the units' registers in bands by query before global
       placement (section Spine). The entry gates' enables are timed in the
       placed and routed top.
     - Placement and global route of the rebuilt top (record r23)
     - see record r23
   * - C6
     - The landing buffers cost cells: about 35,300 to 41,800 cells and
       10,546 to 13,178 flops in a count with the slots as black boxes.
     - none
     - Within the specification's ceiling of 90,000. The flow's synthesis
       gives 56,234 cells with buffers (record r23).
     - Synthesis of the top (record r23)

     - 56,234 cells (r23)

Findings from the runs
----------------------

Faults in the built design that a run found after the reviews above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - F1
     - The plan puts a register stage at each slot column on the spine
       (*Beverley-GCE specification*, section Floorplan). The crossbar has
       none, and with the decoder heads' payload in the west strip it
       moves a beat about 370 and 525 um in one cycle into the third and
       fourth columns' landing buffers, where one cycle carries about 250
       um. Those paths are the top's worst after the global route and
       before its setup repair (-258.8 ps, run B of record r32).
     - major
     - Open. A first attempt (record r35) registered the four buses and
       descriptors once for the third and fourth columns, with those
       columns' landing buffers one entry deeper, together with the gather's
       stages of row F2; with 7,257 flops more in the spine, the top's
       global route overflowed by 40,505 against 2,554 and the change was
       not adopted. A leaner stage, only where a path crosses more than one
       column, is the next attempt.
     - Global route of the top (records r33, r35)
     - open
   * - F2
     - The gather's merge decides in the cycle which packer takes a row, and
       that choice reaches each slot's pixel slice, up to about 400 um away,
       through the packer's ready and into the slice's clock-gate enable in
       the same cycle: -146.6 ps on 46 gate enables after the setup repair
       of run E, and the slice's payload crosses the same distance into the
       packer's row (record r33).
     - major
     - Open. The first attempt (record r35) carried each slot's transfers to
       its packer by credits, through a register stage at each slot column
       crossed and a receive buffer of 4 + 2 x hops entries beside the
       packer; it was not adopted with row F1's stage (global route
       overflow 40,505, and 4,924 on the 69.12 um spine of record r36). The
       second (record r37) kept the pixel slices' payload registers off
       clock gates, so that the pick's enable reaches a multiplexer timed
       against the register's own clock; the slice's payload still crosses
       the same distance in one cycle. Its global route ended worse on
       row F1's landing entries, and it is not adopted yet.
     - Global route of the top (records r33, r35, r36, r37)
     - open
   * - F3
     - With a 2-bit image number, a decoder four images ahead of a stalled
       image (image 0's lower tile late on decoder 1, decoder 0 on to image
       4) had its block of image 4 released as a block of the open image 0,
       with wrong pixels from then on.
     - critical
     - Image numbers are 4 bits in ``decN_tuser``, the scoreboard compares
       the whole number, and the delivery order forbids a block of image
       ``k + 16`` before image ``k`` has closed (commit 6899c8a).
     - Bench runs ``alias_rows``, ``alias_tiles`` and ``open_order``
       (record r38), and ``edge_alias`` for the tile-edge rendezvous
       (record r41)
     - pass (6899c8a)
   * - F4
     - A late block outside the canvas of image 0, after image 3 had opened,
       opened a new image 0 that had no blocks and never closed, so no
       commit could be applied until a core reset.
     - critical
     - A block outside the canvas never opens an image (commit 6899c8a).
     - Bench run ``late_outside`` (record r38)
     - pass (6899c8a)
   * - F5
     - Found by a review of the change for rows F3 and F4. Grid 2 x 1,
       tiles 256 x 32, canvas 320 x 32, ``rgba1`` held low: image 0's block
       (0, 4) completes and image 0 closes while its pixels and its left
       seam stay in slot 4, images 2 and 3 open and close, and image 4's
       block (0, 3) stores a seam in slot 4 under the same 2-bit tag. The
       store merges the two (24 wrong pixels in image 0), frees both when
       image 0's block ends, and image 4's block (0, 4) then waits for good.
     - critical
     - The scoreboard keeps the low two bits of every block released and
       not yet freed, and an image opens only when none of them equals its
       own, so image ``k + 4`` waits until every block of image ``k`` has
       left its slot.
     - Bench runs ``seam_alias`` (record r38) and ``entry_alias``, in which
       image 8 waits while the only block of image 4 left in a slot is in
       slot 2's first entry
     - pass
