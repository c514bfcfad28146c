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

The last column names the testbench run (*Beverley-GCE specification*,
section Verification), the protocol model (``make model``) or the flow run
that covers the case. The results are in the run table in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A bank of one 64-bit SRAM needs about 640 cycles to load a block, which
       limits the workload to about 9.5 pixels per cycle.
     - serious
     - Each bank is two 256x64 macros with luma and alpha words interleaved
       by parity, 128 bits a cycle, so a load takes 384 cycles.
     - ``workload`` (load cycles, ``pixels_per_cycle`` at least 12)
   * - R2
     - Column 7 is fed by decoders 0 and 2 and column 8 by 1 and 3, so a
       queue on the 7 to 0 hop gives image 1's seam to image 0's block.
     - serious
     - Every seam has a header (image, row, column), and the receiving slot
       stores and reads seams by that tag.
     - Protocol model (tile seam, wrap hop), ``skew``
   * - R3
     - Slot 7 sends the right seam of the last column, which nobody reads.
       The store fills and the engine stops after a few rows.
     - serious
     - A right-edge block sends no seam and a last-row block writes no upper
       seam. Completion waits only for seams that are sent.
     - Protocol model (canvas edge), ``crop``, ``workload``
   * - R4
     - Pixel (0, 0) of block (1, 1) needs the bottom right chroma sample of
       block (0, 0), which neither seam holds.
     - serious
     - The upper seam that a block writes carries the last sample of its own
       left seam, the corner for the block below.
     - ``orientations`` (distinct chroma at block corners)
   * - R5
     - With a 1-bit image tag and image ``k`` stalled, a block of image
       ``k + 2`` is released on image ``k``'s completions.
     - serious
     - A 2-bit image number. Two images are open at most, and a block of a
       third waits until the older one closes.
     - ``stall`` (across three images), protocol model (two images)
   * - R6
     - Both outputs held off for 5,000 cycles with every block in order bring
       the order-fault count to its limit.
     - serious
     - The counter runs only while every slot is idle and an offered block
       waits for a neighbour.
     - ``backpressure``, ``stall`` (no fault), ``order`` (fault and ``irq``)
   * - R7
     - With an asynchronous reset and synchronous flops, ``tready`` and the
       register behind it reset on different edges, so a beat is taken into
       a register that is being reset.
     - serious
     - The core reset is synchronized on both edges and sent through a timed
       tree. Each ready is forced low from one cycle before reset until one
       cycle after.
     - ``reset_mid``, ``reset_min``, four-state reset simulation
   * - R8
     - The register block leaves reset two cycles after the bus master, so
       the first access after ``ahb_hresetn`` is lost.
     - serious
     - ``ahb_hresetn`` is synchronous to ``fabric_clk``, timed as an AHB input
       and registered once.
     - ``registers`` (write and read in the first cycle after reset)
   * - R9
     - The slot outline and 8 um channels are off the placement and track
       grid, so R0 and R180 copies do not share tracks.
     - minor
     - Every outline, channel and strip is a multiple of 1.728 um across and
       8.64 um up. The slot is 146.88 x 129.6 um (resized from 126.144 x
       103.68 um for 56% starting utilization), the channels 6.912 um.
     - Floorplan check in CI
   * - R10
     - The spine count leaves out TUSER, control and configuration, so a
       40 um spine fills M4 and M6 past 70%.
     - minor
     - The spine is 51.84 um, derived from the full net count and confirmed
       by global routing before the outline is frozen; the global route of
       the placed top after its clock tree overflowed in the spine (record
       r10), so it grew one step to 60.48 um (record r11).
     - Global route of the first placed top (congestion map, overflow)
   * - S1
     - A core reset alone clears the slots' configuration, and nothing
       restores it, so later images use the reset values.
     - serious
     - After every core reset the core fetches the last committed snapshot
       from the fabric registers and broadcasts it before decoder ``tready``
       rises.
     - ``reset_mid`` (core reset in mid-traffic with a configuration other
       than the reset values)
   * - S2
     - A decoder that is late with the upper tile leaves every slot idle
       while the lower tile waits, and the order fault is raised on correct
       traffic.
     - serious
     - The counter runs only when the missing neighbour lies in the offered
       block's own tile.
     - ``stall`` (late decoder, no fault), ``order`` (fault and ``irq``),
       protocol model
   * - S3
     - Cropping is applied only at the canvas edge. Tiles 480 wide leave
       padding pixels inside the canvas at each tile seam.
     - serious
     - Each block carries its valid area in ``blk_tuser`` and pixels are
       clipped to it. Right and bottom seams come from the last valid chroma
       samples.
     - ``crop`` (480-wide tiles side by side)
   * - S4
     - No rule ties a configuration to an image, so a commit can land in the
       middle of one.
     - serious
     - A commit is applied only when no image is open and every slot is idle,
       and no image opens while a snapshot is pending. Software commits before
       it starts the image's decoders.
     - ``orientations`` (back-to-back images with different configurations)
   * - S5
     - A block wholly outside the cropped canvas is released to a slot that
       cannot place it, and the slot hangs.
     - serious
     - The top accepts and drops such blocks. They get no release, seam or
       pixels and count for no neighbour or completion.
     - ``crop`` (a grid of 80x48 tiles cropped to 200 x 80, so the last
       block of each tile row lies wholly outside), ``orientations``,
       ``reset_min``
