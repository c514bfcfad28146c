Slot on the packed-array RTL: setup-aware hold repair, slew margins, one ECO
==========================================================================

Runs: ``make flow-gds-gce_slot flow-abstract-gce_slot`` (8 threads) with the
RTL of commit ce15c54 (the packed register arrays) and the flow of commit
8f04354, then ``signoff run signoff/gce_slot.toml -j 4 --record`` (folder
``build/signoff/gce_slot``).

What changed in the flow, and why
---------------------------------

- ``repair_design -slew_margin 20 -cap_margin 20`` after placement and after
  the global route: record r12 left 36 pins over the slew limit at FF, all
  loads of one placement buffer with a fanout of 103, which the placed
  estimate had just under the limit.
- The slot's hold repair keeps its 10 ps setup margin
  (``hold_setup_margin`` in ``flow/gce_slot/clock.tcl``, passed as
  ``repair_timing -hold -setup_margin``): in r12 the hold buffers took three
  input paths 14.5 ps past setup.

Flow figures
------------

Hold repair after the tree inserted 633 buffers (r12: 9,505, stopped at its
limit by RSZ-0060) and the global-route stage 666 (r12: 1,986). The
global-route estimate after repair read +9.3 ps setup and +0.1 ps hold.
Detailed routing took 1 h 28 min on 8 threads (20.4 GB at its peak) and
ended clean::

    [INFO DRT-0199]   Number of violations = 1146.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off run on the routed slot
-------------------------------

::

    SIGNOFF FAIL gce_slot (not signed off): 23 passed; failed: rtl, slack, clocks, electrical
    FAIL  slack        fail pending/*: nothing fails under the pending row gce_slot:slack: remove the row
    FAIL  electrical   fail pending/*: nothing fails under the pending row gce_slot:electrical: remove the row
    FAIL  rtl          fail pending/*: nothing fails under the pending row gce_slot:rtl: remove the row
    FAIL  clocks       fail slew/func/TT: 69.24 ps (at most 60), u_pipe.u_transpose.data_bank$_DFF_P_/CLK; 1 of 8373 pins over

Slack, slew and the RTL check now pass; their pending rows are removed. The
one new miss is the clock-pin slew of one register: the tree builder hung
``u_pipe.u_transpose.data_bank`` directly on ``clknet_2_1__leaf_core_clk_regs``,
an upper net of the tree that drives 17 leaf buffers across 75 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14 (before the ECO)
   * - Setup slack SS / TT / FF (ps)
     - -14.5 / +76.1 / +112.4
     - +14.5 / +80.1 / +110.0
   * - Hold slack SS / TT / FF (ps)
     - +19.3 / +14.5 / +1.3
     - +4.2 / +12.7 / +0.2
   * - Worst setup path at SS
     - ``blk_tdata[41]`` to ``u_loader.head_data[41]``
     - ``u_cfg.g_coef[4].coef[1]`` to ``u_pipe.u_csc.partial_sum[32]``
   * - Worst hold path at FF
     - 
     - ``blk_tuser[28]`` to ``u_loader.skid_user[28]``
   * - Static IR drop (worst rail)
     - 0.620%
     - 0.676% (estimate: typical-only SRAM views)
   * - Clock latency, clock skew, port skew
     - 65.3 ps skew, 36.1 ps port skew
     - 343.1 ps, 63.6 ps, 37.7 ps
   * - Clock-pin slew at TT
     - 52.1 ps
     - 69.24 ps (one pin)
   * - Cells (flow count), utilization
     - 56,204, 63.9%
     - 54,972, 63.4% after the global route
   * - Power (TT, workload)
     - 45.1 mW
     - 44.6 mW (estimate: typical-only SRAM views)

The hold margin at FF is thin (+0.2 ps on an input path, measured against
the slot's own input budget): flat timing at the top judges it again in the
top's contexts.

ECO on the routed slot
----------------------

``flow/common/eco.tcl`` (stage ``8_eco`` between the detailed route and the
final stage) finds each register clock pin on a net of the tree that also
drives two or more of the tree's buffers, gives it a buffer of its own beside
it, places only the new buffer, destroys and re-routes the nets it cut, and
runs the detailed router on the routed database. Clock gates are left out:
each heads a branch that the tree balanced as it stands. On this slot it
found one pin::

    eco: 1 register clock pins on nets that also drive the tree's buffers
    eco: u_pipe.u_transpose.data_bank$_DFF_P_/CLK on clknet_2_1__leaf_core_clk_regs gets clkbuf_eco_0

A first version also took three clock gates' clock pins; it was stopped
before routing and the gates were excluded.

The first run with the one pin went through placement and the incremental
global route; its detailed route took the whole routed block again (pin
access 3 min 45 s, first pass 18 min, 1,293 then 1,279 violations after the
first two passes) and stopped in the third::

    [ERROR DRT-1231] Pin u_pipe.u_csc.partial_carry\[109\]$_DFFE_PP_/SI does not have access point

That register stands 54 um from the new buffer, on a net the ECO did not
touch. The stage was given a retry that destroys such a pin's net's wire and
runs the router again; a second run was stopped to keep memory for the top's
sign-off run (two detailed routes and a sign-off run did not fit in 47 GB),
and the third (6 threads) stopped at the same pin in the same pass::

    [INFO DRT-0199]   Number of violations = 1293.
    [INFO DRT-0199]   Number of violations = 1279.
    [ERROR DRT-1231] Pin u_pipe.u_csc.partial_carry\[109\]$_DFFE_PP_/SI does not have access point

The error ended the process rather than the Tcl command, so the retry never
ran. ``flow/common/eco.tcl`` is committed outside the make chain with that
note; the slot's clock-pin slew stays open. Next tries, in order: the tree
stage gives such registers their own buffer before routing (a slot rebuild
from the tree), or the ECO destroys every signal wire and keeps the guides.
