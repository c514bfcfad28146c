First top bench on the full RTL
===============================

Run: ``make bench`` on commit 2361330, then ``signoff run signoff/gce_top.toml
--only lock,design,bench``.

Seven of the ten runs passed, and the workload reached 12.676 pixels per
cycle. Three runs stopped on the bench's watchdog::

    FAIL  bench        11 of 14 items passed, 60 s
            fail run/test=orientations: BENCH FAIL, after: ERROR orientations cycle 18396: no beat moved for 12000 cycles with work outstanding
            fail run/test=crop: BENCH FAIL, after: ERROR crop cycle 17108: no beat moved for 12000 cycles with work outstanding
            fail run/test=reset_min: BENCH FAIL, after: ERROR reset_min cycle 19220: no beat moved for 12000 cycles with work outstanding

In each run a decoder was stuck in the middle of a block that lies wholly
outside the cropped canvas (for example tile (2,2) block 3 of a 200-pixel-wide
canvas, whose source column starts at 224). The request stage dropped such a
block only once its image was open. Blocks outside the canvas do not count
toward an image's completion, so when the last blocks a decoder delivered for
an image lay outside, the image closed first and never opened again.

The block is now dropped as soon as its image is open or no snapshot waits to
be applied (commit c4ee6d6). A pending snapshot still holds it, because the
new canvas may move it inside.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (2361330)
     - After (c4ee6d6)
   * - Bench runs passed
     - 7 of 10
     - 10 of 10
   * - Workload, pixels per cycle
     - 12.676
     - 12.676

The top unit bench had no case of an outside block arriving after its image
closed. Only the top bench covers it.
