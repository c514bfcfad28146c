Slot hold ECO on the routed slot of record r17
==============================================

The make chain's new stage 8_eco (``flow/common/eco_hold.tcl``, between the
detailed route and the final stage of the slot), on the routed database of
record r17, 8 threads:

1. ``signoff run`` of a copy of ``signoff/gce_slot.toml`` that names the
   routed database, ``--only parasitics``: sign-off's own SPEF of the slot at
   SS, TT and FF (198 s).
2. In a session with the FF corner alone and sign-off's FF parasitics, the
   register inputs with less than 8 ps of hold slack: 40 (the same paths read
   +4.7 ps with both corners loaded in the stage's first version, where
   sign-off read -5.3 ps: the ports' budgets at the mean clock arrival took
   the slow corner's arrival).
3. In a session with the SS corner alone, their setup slack.
4. At FF again, delay cells (HB1xp67, about 11.5 ps each at FF) ahead of each such
   pin, driving that pin alone, as many as bring it to 8 ps and as the setup
   slack allows at 30 ps a cell with 20 ps kept: 45 cells on 39 pins;
   ``pix_skid_valid`` (2.6 ps of hold, 38.2 ps of setup) got none. The
   fillers within 3 um of each pin were taken out for the new cells and put
   back after them.
5. The detailed route in a session of its own.

The stage's first version routed only the cut nets on the routed database.
Its router stopped three times in the first pass with DRT-1231 (no access
point), each time on a scan-enable pin of a register far from any new cell
(``u_pipe.u_upsample.g_tile[0].chroma[131]/SE``, then
``u_pipe.u_transpose.g_slice[0].luma[239]/SE`` after the first one's net lost
its wire), as record r14's ECO had on a scan input. The stage now takes out
every signal wire and routes the whole block from the global route's guides.
That route was started by hand from the stage's own database (written by
steps 2 to 4 of the first version, which the change left as they were), and
the stage's keys were stamped again after it.

Result
------

The ECO's detailed route ended clean after 1 h 23 min on 8 threads (peak
21.0 GB). Then the final stage, the stream and the views, by make, and
``signoff run signoff/gce_slot.toml -j 6 --record``, after the pending row
of the hold misses was removed (a first start of the run with the row in
place failed only on that row, and was stopped)::

    SIGNOFF PASS gce_slot: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r17
   * - Setup, SS / TT / FF (ps)
     - +5.2 / +103.5 / +153.1
     - +15.8 / +80.6 / +106.2
   * - Hold, SS / TT / FF (ps)
     - +1.2 / +9.7 / +5.2
     - +5.3 / +4.6 / -5.3
   * - Clock latency / skew / port skew, SS (ps)
     - 343.6 / 63.6 / 36.7
     - 343.5 / 63.7 / 36.4
   * - Clock-pin slew, TT (ps)
     - 52.02
     - 51.66
   * - Static IR drop (estimate: typical-only SRAM views)
     - 0.680% (VDD)
     - 0.679%
   * - Power, workload at TT (estimate)
     - 44.65 mW
     - 44.65 mW
   * - Cells (sign-off size, buffers and ties aside)
     - 40,982
     -
   * - Mutants, all / control
     - 86.7% / 80%
     - 86.7% / 80%

The worst setup path at SS moved to the loader's seam output register
(``u_loader.seam_word[0]`` to ``u_loader.seam_out_data[22]``) with the
re-route of the whole block; the worst hold path at FF is now
``pix_tready`` into ``pix_skid_valid``, the pin the ECO left alone for its
setup slack.

Own checks on this slot: ``make scan-shift-slot SCAN_STAGE=final`` passes
(Icarus, 2 chains, 8,373 flops, 143 s); SLVT share 6.01% of 54,945 cells and
utilization 63.4% (``scripts/slvt_share.tcl``, ``scripts/utilization.tcl``
run on this slot alone, since ``make own-slvt`` and ``own-utilization`` read
both levels' final databases and the top has none in this checkout).
