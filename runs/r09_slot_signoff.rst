Slot routed and signed off
==========================

Runs: ``make flow-gds-gce_slot flow-abstract-gce_slot`` (8 threads) with the
RTL of commit 303edc9 and the flow of commit 67496a6 (the stream written with
the output-name fix of the commit that adds this record), then
``signoff run signoff/gce_slot.toml -j 4``. The run's folder was
``build/signoff/gce_slot``.

Detailed routing took 1 h 12 min on 8 threads and 19.6 GB at its peak, and
ended with no violation::

    [INFO DRT-0199]   Number of violations = 13245.
    [INFO DRT-0199]   Number of violations = 1484.
    [INFO DRT-0199]   Number of violations = 735.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off run passed 20 checks and failed 8::

    FAIL  structure    7 unread inputs not listed under [[allow]]: blk_tlast, cfg_data[27] ...
    FAIL  lvs          2 shorts: VDD to blk_tdata[125] to blk_tdata[42] to blk_tdata[75], ...
    FAIL  electrical   1 ports meet logic with no buffer or pad between: seam_out_ready
    FAIL  slack        hold/func/FF: -0.001318 ns, blk_tdata[79] to u_loader.skid_data[79]
    FAIL  routing      18 shorts: VDD to blk_tuser[51] on M5 at 31.980 0.044 um, ...
    FAIL  ir           drop/VDD: 1.379 % (at most 1), 9.65 mV at clkdelay_2294615 (136.539, 128.79)
    FAIL  rtl          38 of 8392 registers' next states differ from the RTL: u_pipe.item_beat_end[0] ...
    FAIL  record       (no runs/signoff.csv yet)

- The unread inputs are listed under ``[[allow]]`` with their reasons, and a
  run of ``--only structure`` then passed (``build/signoff-runs/slot-structure``).
- The shorts come from the power grid script: the M5 straps are extended to
  the outline, and ``place_pins`` put 18 of the spine edge's M5 pins on the
  strap tracks. The detailed router reported nothing, because the pins and the
  straps touch only inside the 0.54 um between the core and the outline. The
  fix is for the straps to stop at the core edge. An ECO that cut the strap
  ends on the routed database was tried and left short strap ends unconnected
  (PSM-0069), so it is not part of the flow; the fix goes into the grid script
  at the next run of the slot.
- ``seam_out_ready`` drives logic straight from the port. The placement stage
  needs an input buffer on every port that has none.
- Hold misses by 1.3 ps at FF on two ``blk_tdata`` inputs. The flow repaired
  hold to a 10 ps margin on global-route parasitics; with extracted
  parasitics, 461 endpoints sit within 5 ps of zero.
- Static drop is 1.379% on VDD at the north-east corner, beside the SRAMs,
  against the slot's 1.0% share of the 3% budget. The M5 and M6 straps need
  a denser pitch there.
- The RTL check finds 38 registers of ``slot_pipe``'s item queue and of the
  matrix outputs whose next state differs. Equivalence with the synthesized
  netlist passes, and the gate-level bench passes on the final netlist from
  three random starts and all ones, so the cause is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +1.6 / +79.6 / +102.9
   * - Hold slack, func, SS / TT / FF (ps)
     - +15.4 / +7.9 / -1.3
   * - Setup slack, shift, SS (ps)
     - +7,372.8
   * - Clock latency, skew, port skew (ps)
     - 343.9, 59.8, 30.3
   * - Clock-pin slew, worst (ps)
     - 52.4
   * - Cells placed, utilization
     - 53,925, 63.1%
   * - Wire length, vias
     - 283,926 um, 514,342
   * - Power at the workload (mW)
     - 44.9, of which the SRAMs 27.9 (estimate, typical-only SRAM views)
   * - Static IR drop
     - 1.379% (9.65 mV)
   * - DRC (kit deck)
     - 0
   * - Lines and branches covered
     - 99.9%, 96.8%
   * - Mutants caught, all and control
     - 90%, 80%

Timing figures of paths that touch the SRAMs rest on their typical-only
views and are estimates.

.. image:: pictures/gce_slot_final.png
