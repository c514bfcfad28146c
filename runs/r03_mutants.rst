Mutants on the top bench
========================

Run: ``signoff run signoff/gce_top.toml --only lock,design,bench,coverage,mutants -j 4``
on commit 684dc37 (21 minutes for the mutants), then again after the bench
changes, on commit 4d95810 with the bench of commit 391b01d.

The first run caught 24 of the 30 drawn over all modules, below the bar of 26::

    FAIL  mutants      1 of 2 items passed, 1269 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Four survivors showed gaps in the bench, and each got a check in an existing
run. Slot 5 never received a non-default matrix coefficient (the skew run now
draws random colours with blending on in every slot). No canvas had 32 block
columns in its last tile column (crop adds a mirrored 1280x16 canvas). No
commit was written while the core was held in reset (reset_mid adds one). No
270-degree block used slot 7 with lines that need two luma reads (crop adds
one).

Two survivors cannot be seen at the ports in functional mode. One is behind a
clock gate whose enable already excludes the mutated case unless scan_en is
high. The other is the skid register of the seam store, which the credits
never let fill.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - After
     - Bar
   * - All modules
     - 24 of 30
     - 28 of 30
     - 26
   * - Control logic
     - passed
     - 19 of 20
     - 14

Control mutant 96 (a seam entry never freed in slot 3) was caught by the first
run and survives the second, after the right-edge release rule changed the
seam timing. No test for it was added.
