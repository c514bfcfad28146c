Rebuild on a new machine, and tests for surviving mutants
========================================================

The build folder of record r39 did not survive a change of machine, so both
levels were built again by make from an empty folder on commit 846536a (the
flow of commit f4d4f48, unchanged since). This record gives how far that
rebuild reached, whether it repeats the earlier runs, and the testbench runs
that answer three of the slot's four surviving mutants and one of the
top's two.

Slot
----

``make flow-gds-gce_slot flow-abstract-gce_slot FLOW_THREADS=8`` took
2 h 47 min: detailed route violations 14,544, 1,781, 1,110, 33, 1, 0, the
hold ECO on 40 register inputs, and its detailed route 14,719, 1,755, 1,090,
34, 1, 1, 0. Every stage figure equals record r38's (end of the global-route
stage +10.0 ps, hold -3.0 ps).

``signoff run signoff/gce_slot.toml -j 3``, from a second checkout of the
same commit whose build folder is this one, 58 minutes::

    SIGNOFF PASS gce_slot: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Setup +5.2 ps and hold +1.2 ps at SS, power 44.691 mW, 42,017 cells at
synthesis, mutants 86.7% and control mutants 80%, as in records r20 and
r38. The lock check had nothing to compare from that checkout, which lies
outside the project's folder; it is not applicable there and passes in the
project's own checkout (CI).

Top
---

``make flow-gds-gce_top FLOW_THREADS=6`` started once the slot's views were
written, and reached the end of its global-route stage 2 h 0 min later. Synthesis gives 60,578 cells (14,735 flops, 131 clock gates), and
each stage so far repeats run S of record r38 and run G of record r39 to the
figure:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own, SS)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Record r39 (run G)
   * - placement
     - -48.9
     - -118
     - +10.6
     - the same (run S, record r38)
   * - clock tree
     - -70.0
     - -2,778
     - -245.0
     - the same
   * - first global route
     - -290.8
     - -104,442
     - -227.9
     - the same
   * - balanced, steps moved
     - -254.1
     - -87,151
     - -227.9
     - the same
   * - end of the global-route stage
     - -126.9
     - -23,694
     - -20.5
     - the same (83,397 cells, 76.99%)

Detailed route started on 6 threads at the end of the global-route stage;
run G's took 1 h 30 min from there. The top of this record has not reached
its ECO, final stage or sign-off, so record r39 stays the top's latest
sign-off. Since every stage so far equals run G's, the layout that the flow
builds from here is expected to be run G's, whose full sign-off is still the
next step.

Mutant tests
------------

The slot's mutant check (``signoff run signoff/gce_slot.toml --only
mutants``) left four survivors. Three now have a run of the top-level
testbench that fails on the mutant and passes without it, each written from
the interface and checked against the reference model:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Failure on the mutant
   * - upsampler corner entry compare (``slot_upsample.sv``, entry 10 of
       an odd image, columns 16 to 23)
     - ``wide_corner``: an odd image at 90 degrees, 17 output columns by 2
       rows
     - pixel (512, 16) differs from the model
   * - seam-store valid bit held at 1 (``slot_seam_store.sv``)
     - ``seam_store``: 90 degrees, one output row a decoder, 12 columns,
       ``rgba1`` held, so that slot 4's store holds four seams
     - decoder 0 stops in block (0, 11), no beat moves
   * - lost reset on the loader's ``seam_out_valid``
     - ``reset_seam``: a core reset of minimum length inside slot 0's burst
       of Cb seam words, and again inside the Cr burst
     - the image after the first reset never completes

The reset delays of ``reset_seam`` (28 and 92 cycles after the first Cb
beat) follow the slot's load-path latency, so a change there moves them out
of the bursts and the run no longer reaches the mutant.

The fourth survivor, bit 119 of the loader's seam sample, matters only when
the seam is taken from byte 14 of a beat. That needs a block 30 or 62
pixels wide at 0 or 180 degrees, in an orientation where the seam comes from
the block's far column. Tile widths are multiples of 16, only the last block
column can be cut by the canvas to another width, and in those orientations
that column is the last output column, which sends no seam. It is reachable
only through a configuration that the interface leaves unspecified, and it
stays a survivor.

.. list-table::
   :header-rows: 1

   * - Check (``signoff run ... --only``)
     - Before
     - After
   * - slot ``mutants``
     - 86.7% (26 of 30), control 80%
     - 96.7% (29 of 30), control 80%
   * - top ``bench,coverage,mutants``
     - bench 16 of 16, lines 99.60%, branches 97.41%, mutants 93.3%,
       control 100%
     - bench 16 of 16, lines 99.60%, branches 97.41% (``--only
       bench,coverage``), mutants 96.7% (29 of 30), control 100%

Before the new runs the top's draw had two survivors: bit 0 of the scoreboard's
``number_held`` (a gap in the top's tests, answered below) and the seam
store's skid bit, which the ports cannot reach. The slot's control draw has
four survivors, unchanged: two need a seam word stalled on its link, which
the credits never allow, one reloads values that are constant over a block,
and one makes completion a few cycles earlier, which the ports do not show.

Bit 0 of ``number_held`` survived because the mutant masks one of the
sixteen slot and entry terms that are ORed into it: a block of an image whose
number ends in 00, held in slot 2's first entry. Any other held block of that
image sets the bit as well, and ``seam_alias`` holds its block in slot 4 with
numbers ending in 11. The run ``entry_alias`` restarts the numbering by a
core reset, places image 4's block (0, 2) in slot 2's first entry and holds
``rgba0`` once image 4's other blocks have left, so that only that entry
keeps image 8 waiting. It fails if a block of image 8 inside the canvas
passes its fourth beat while image 4 still has pixels to send, the rule of
*Beverley-GCE interface*, section Release rule. On sign-off's own mutated
netlist it fails (image 8 opened at cycle 9,027) and it passes without the
mutant, and the top's mutant check on the final bench (``--only mutants``,
12 minutes) leaves only the seam store's skid bit. ``seam_alias`` now applies the same check to every block of image 4
during its wait, not only block (0, 3).

The top bench holds twelve runs, the sign-off's maximum, so the new tests
join the run ``landing,hop_rate,hop_stall``; that run's seed follows its
name and changed with it, and every test in it still passes. The slot's
bench gains the run ``reset_seam,wide_corner,seam_store``. The bench took
37.3 s of 40 on a quiet machine and 40.7 s in a sign-off run on a loaded
one, which the check notes.

Not run
-------

The top's detailed route, ECO, final stage and GDS, and its sign-off, did not
finish in this record. The project's own checks (scan shift, four-state
reset, flat timing and the targets) were not run again on either level;
their figures stay those of records r38 and r39. The slot's full sign-off
ran before the three new runs were in the bench, so its mutant figure is
that of the check before them; the figure after them comes from the
``--only mutants`` run above.
