Slot rebuilt from its tree with registers off the tree's upper nets
===================================================================

Runs, in the checkout, on 8 threads: ``make flow-gds-gce_slot
flow-abstract-gce_slot`` from the tree stage of commit 1eb8bfe (RTL of
commit ce15c54), which gives each register that the tree builder hung on an
upper net of the tree a buffer of its own, then ``signoff run
signoff/gce_slot.toml -j 3 --record`` on the result. Between the two, commit
a48ab4d made the floorplan key on the synthesized netlist; the slot's
netlist of that RTL is byte-identical to the one that was built (a synthesis
of it in a scratch folder compared equal), so its stage keys were stamped
again without a rebuild.

Flow
----

- Tree stage: 7 registers moved off upper nets of the tree (record r14 saw
  ``u_pipe.u_transpose.data_bank`` on a net of 17 leaf buffers).
- Detailed route: clean after 1 h 25 min (peak 21.2 GB).

Sign-off
--------

25 checks pass, 2 fail::

    FAIL  slack     hold/func/FF and hold/shift/FF: -5.334 ps,
                    blk_tdata[10] to u_loader.skid_data[10]; 4 of 17455 endpoints
    FAIL  clocks    pending/*: nothing fails under the pending row gce_slot:clocks

The clock check's only failure is the obsolete pending row: clock-pin slew is
now 51.66 ps at TT (at most 60; record r14: 69.24 ps), and the row is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r14
   * - Setup, SS / TT / FF (ps)
     - +15.8 / +80.6 / +106.2
     - +14.5 / +80.1 / +110.0
   * - Hold, SS / TT / FF (ps)
     - +5.3 / +4.6 / -5.3
     - +4.2 / +12.7 / +0.2
   * - Clock latency / skew / port skew, SS (ps)
     - 343.5 / 63.7 / 36.4
     - 343 / 63.6 / 37.7
   * - Clock-pin slew, TT (ps)
     - 51.66
     - 69.24
   * - Static IR drop (estimate: typical-only SRAM views)
     - 0.679% (VDD)
     - 0.676%
   * - Power, workload at TT (estimate)
     - 44.65 mW
     - 44.6 mW
   * - DRC, LVS, equiv, rtl, gatesim, bench, coverage, mutants
     - pass
     - pass

The hold misses are the block-data inputs into the loader's skid register
at FF. The flow's hold repair keeps 10 ps of setup slack (record r12), and
the same input nets feed the head register, whose paths are the slot's
most critical at TT; that the repair left the skid pins for this reason is
likely but was not traced. The hold ECO stage
(``flow/common/eco_hold.tcl``, record r20) gives such pins delay cells of
their own.
