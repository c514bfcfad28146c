Four-bit image numbers, outside blocks that open no image, and the rebuild
=========================================================================

Two faults came from legal traffic at the ports. A decoder that ran four
images ahead of a stalled image had its block of image n + 4 released as a
block of the open image n, because the scoreboard named an image by its
2-bit number. Pixels then came out wrong (image 2's output pixel (0, 64) read
0x6b2eb1c7 where 0x6b349cef is right). A late block outside the canvas
offered itself to open an image, and once image n + 3 had opened, image n's
late outside block opened a new image numbered n that had no blocks and
never closed, so COMMIT_PENDING stayed 1 until a core reset. This record
covers the RTL change after freeze that mends both (commits 6899c8a and
cb76272, the second for a third fault that a review of the first found), its
tests, and the rebuild of both levels from an empty build folder on the flow
of commit daab7a0 (unchanged since).

The change
----------

Commit 6899c8a.

- ``decN_tuser`` is 21 bits. Bits [3:0] hold the image number, 0 to 15 and
  round; the block and tile fields move up two bits. The interface adds the
  delivery rule that a decoder delivers no block of image k + 16 before
  image k has closed, since no number of fixed width can tell them apart
  (*Beverley-GCE interface*, section Delivery order).
- ``gce_map`` passes the whole number beside the slot descriptor, and
  ``gce_request`` keeps it with the descriptor. ``gce_scoreboard`` holds
  4-bit context and next-image numbers and compares the whole number when
  it matches an offered block with an open image, when it opens the next
  image and in the tile-edge rendezvous.
- ``gce_request`` offers only blocks inside the canvas. A block outside it
  is dropped once its image is open or no snapshot waits, as before, and
  never opens an image.
- The slots keep the low two bits in the descriptor, the seam tags and the
  pixel TUSER, and the slot's netlist is byte for byte the one before the
  change. The open images are consecutive (image k + 2 waits for image k in
  the context of its parity), but a block of a closed image stays in its
  slot until its last pixel has left, and its left seam in the slot's store.
  A review of commit 6899c8a showed the case (design review, row F5): grid
  2 x 1, tiles 256 x 32, canvas 320 x 32, ``rgba1`` held low, image 0's
  block (0, 4) kept its seam in slot 4 while image 4's block (0, 3) stored
  one under the same tag; the store merged the two (image 0 wrong from row
  8) and freed both, and image 4's block (0, 4) then waited for good.
  Commit cb76272 keeps the low two bits of every released block until the
  scoreboard frees its entry, and opens an image only when none of them
  equals its own, so image k + 4 waits until every block of image k has left
  its slot. The set is registered; a release only adds numbers of open
  images, never the next one, so the register lags only when an entry is
  freed, which delays an opening by one cycle at most.

Tests
-----

Four runs were added to the top testbench, joined to the ``tags`` line of
the bench list. The testbench's image field width is a parameter
(``IMAGE_BITS``), so the same runs were built with ``-GIMAGE_BITS=2`` on the
RTL of commit 79df179.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - 79df179
     - 6899c8a
   * - ``alias_rows``
     - one column of two-row tiles, all blocks to slot 0; image 0's lower tile
       starts at cycle 4,000 on decoder 1 while decoder 0 goes on to image 4,
       and decoder 2 reaches image 6 against an open image 2
     - ``dec0 image 4 (number 0): block (0,0) released while image 0 (number
       0) still has 2 blocks to load``, then a block emitted twice
     - pass, 65,536 pixels; image 4's block held at beat 3 for 12,179 cycles
   * - ``alias_tiles``
     - decoder 0 delivers image 0's upper tile, then image 4's lower tile;
       image 0's lower tile comes late from decoder 1
     - ``dec0 image 4: block (2,0) released before block (1,0) above it was
       loaded``, then ``pixel (0,64) ... got ffb79d81, expected ffa0eb86``
     - pass
   * - ``late_outside``
     - GRID 1 x 1, TILE 256 x 128, CANVAS 24 x 18, one inside block and
       fifteen outside blocks an image, images 0 to 3 on decoders 0 to 3,
       then a commit on the idle engine and one image with the new
       configuration
     - ``COMMIT_PENDING still 1 200 fabric cycles after a COMMIT with no
       image open and the slots idle``
     - pass; COMMIT_PENDING 0 within 12 fabric cycles (the interface's
       bound is 15, the run's check 16 in steps of two reads)
   * - ``open_order``
     - one-block images, image 0 late, image 4 offered first
     - not run (added for the mutant below)
     - pass
   * - ``seam_alias``
     - the case of row F5 above
     - on 6899c8a: ``image 4's block (0,3) loaded while a block of image 0
       was still in a slot``, then ``rgba1 slot 4 image 0 pixel (256,8) ...
       got d342005d, expected d3180642``
     - pass on cb76272

Every release in every run is now also checked against three rules: every
image up to n - 2 has loaded all its blocks, every earlier image has had an
inside block offered, and a block at a tile's right edge goes only while
another decoder offers its right neighbour.

Mutants of the changed RTL, applied by hand to copies: the context match cut
to two bits is caught by ``alias_rows`` and ``alias_tiles``; the opening
compare cut to two bits passed every earlier run and is caught by
``open_order``. The tile-edge partner compare cut to two bits survives. For a
decoder to offer a block of image k + 4 while image k's edge block waits,
images k + 2 and k + 3 would need two free decoders each beside the two
holding image k's edge pair, which four decoders do not have, so bits 2 and
3 of that compare are not reachable from the ports.

The sign-off's function groups on the top (``--only
lock,design,bench,coverage,mutants``): bench 16 of 16, lines 99.60%
(1,749 of 1,756), branches 97.52% (746 of 765), mutants 29 of 30 and control
mutants 20 of 20. The survivor is the seam store's skid bit of every earlier
run. The DISCARD state's wait for a snapshot (``gce_request``, the branch
that holds an outside block while a commit is pending) is not covered: it
needs decoders running while COMMIT_PENDING is 1, which the interface
forbids. The full bench takes 36.3 s on Verilator, and the workload run
measures 12.528 pixels per cycle as before. These sign-off figures were
taken on commit 6899c8a; the local landing run of ``make test`` passed on
commit ee90e97.

The gate-level runs of the slot's sign-off (``gatesim``) failed all 20 runs
at 3 ns from the all-ones start::

  %Error: gce_xbar.sv:108: Assertion failed in gce_top_tb.dut.u_xbar.g_check[0]:
  gce_xbar: slot 0 has 3 credits, 3 beats held and 0 returning

The crossbar's credit check and the landing buffer's bounds judged the
registers before the internal reset had passed its synchronizer. Both now
wait for a reset to have acted (commit ee90e97), and the slot's gate-level
runs pass 20 of 20 (``--only gatesim``).

Rebuild
-------

Run V2 of record r36 had routed the top in detail on the RTL before this
change: its detailed route went from 41,752 violations through 8,172 to 0
in about an hour. Its ECO, final stage and sign-off did not finish before
that session ended, and its build folder did not survive, so this record
starts again. The build folder started empty. ``make flow-gds-gce_slot FLOW_THREADS=8``
took 3 h 0 min: detailed route 1 h 12 min (violations 14,544, 1,781,
1,110, 33, 1, 0), the hold ECO on 40 register inputs, and its detailed
route 1 h 21 min (14,719, 1,755, 1,090, 34, 1, 1, 0). The slot netlist is
the one of record r20 (42,017 cells, 8,373 flops); placement 56.46%, end of
the global-route stage +10.0 ps and hold -3.0 ps (the flow's own figures).

``signoff run signoff/gce_slot.toml -j 3`` on the rebuilt slot, with the
RTL and bench of commit ee90e97, 50 minutes::

    SIGNOFF PASS gce_slot: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every figure equals record r20's: setup +5.2 ps at SS, hold +1.2 ps at SS
(+9.7 ps at TT), clock-pin slew 52.02 ps, static IR drop 0.680% on VDD
(estimate: typical-only SRAM views), power 44.69 mW, mutants 86.7% and
control mutants 80% (four survivors in the slot's RTL: the corner entry
compare of the upsampler, a seam-store valid bit under reset, one loader
sample bit and the address generator's reset into the seam output valid).

The top ran by make from synthesis on commit cb76272 (``FLOW_THREADS=6``).

.. list-table::
   :header-rows: 1

   * - Stage (flow's own, SS)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - synthesis
     - 
     - 
     - 
     - 60,578 (14,735 flops)
   * - placement
     - -48.9
     - -118
     - +10.6
     - 66,711, 75.82%
   * - clock tree
     - -125.4
     - -3,444
     - -245.6
     - 76,458
   * - first global route (total overflow 381)
     - -246.0
     - -78,034
     - -221.6
     - 76,458
   * - balanced
     - -255.5
     - -75,226
     - 
     - 77,590

The placed top's trial route (``make flow-congestion-gce_top``) reads M4 at
66.9% and M6 at 60.0% of the spine's tracks at their worst cuts, under the
70% of *Beverley-GCE specification*, section Spine (run V1 of record r36:
67.4% and 59.8%). The placement is in
``runs/pictures/gce_top_place_r38.png``.

After the tree the worst paths run from a gather pixel slice's valid
(``u_gather.g_pack[0].u_slot_slice.out_valid``) into clock-gate enables
(-125.4 ps), the class of design review row F2; run V2 of record r36 had
-31.2 ps there on the RTL before this change, so the tree's result moves
with the placement as before.
