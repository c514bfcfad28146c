Slot boundary seen from the routed top of record r22
====================================================

Two questions about the boundary between the slot and the top, answered on
the routed top of record r22 (its database, sign-off's SPEF of the top at SS
and FF, the slot's views of record r20) without a new flow run: what each slot
port drives or is driven by at the top, and why the slot's timing view showed
less hold time at its inputs than flat timing did.

Loads and transitions by interface
----------------------------------

Measured at SS on all eight slot instances (3,240 pins): the load of an
output is the top's wire and pins on its net, the transition of an input is
read at the slot pin. Worst over the eight copies, then the median.

.. list-table::
   :header-rows: 1

   * - Interface
     - Load (fF)
     - Transition (ps)
     - Top path share today (ps)
   * - Block input (``blk_tvalid``, ``blk_tdata``, ``blk_tuser``, ``blk_tlast``)
     -
     - 663 / 79 (90th percentile 139)
     - 668 / 340
   * - ``blk_tready``
     - 26.3 / 10.4
     -
     - 840 / 707
   * - Pixel output (``pix_*``)
     - 20.4 / 1.6
     -
     - 703 / 410
   * - ``pix_tready``
     -
     - 182 / 80
     - 616 / 564
   * - ``done``
     - 19.4 / 10.2
     -
     - 353 / 242
   * - Configuration (``cfg_*``)
     -
     - 251 / 65
     - 583 / 384
   * - Seam link in
     - 8.7 / 2.0
     - 358 / 28
     - 530 / 164
   * - Seam link out
     - 14.4 / 1.4
     - 86 / 22
     - 591 / 170
   * - Scan (``scan_out``; inputs)
     - 22.7 / 1.1
     - 185 / 50
     - shift mode only
   * - ``core_rst_n``
     -
     - 125 / 58
     - 497 / 467

The slot's constraints load every output with 5 fF and drive every input
with a BUFx4. The worst block-input transitions were ``blk_tuser`` bits
driven from request registers up to 391 um away, which the landing buffers
of commit 42b33ee now register beside each slot. These loads, slews and
shares were taken with the slot views that the next section finds wrong, so
the slot's output slews and the seam inputs' transitions above are not the
real ones. The budgets by interface are therefore not yet set from them: the
table is to be measured again on the rebuilt top with the corrected views,
and the slot's constraints follow it at the next slot rebuild.

Hold at the slot inputs: views without wires
--------------------------------------------

Record r22 found 40 ps less hold time at a slot input in sign-off's
view-based timing than flat. Compared on one pin (``u_xbar.blk_tdata[135]``
into ``u_slot1/blk_tdata[7]`` at FF), the gap is 61 ps, and the view was
written with no wire parasitics at all: ``flow/common/abstract.tcl`` ran
``extract_parasitics``, which fills the database but not the timer (a session
of the same commands reports 55,596 drivers without parasitics, 251 once the
SPEF is written and read back). The view's clock latency was therefore
48.6 ps short and every clock-to-output arc too fast.

.. list-table::
   :header-rows: 1

   * - Step
     - Hold time at the pin (ps)
   * - View as written, no wires
     - 103.75
   * - With the slot's extracted parasitics (clock +48.6, data -7.0)
     - 146.6
   * - With 5% OCV
     - 162.4
   * - With the top's 13.9 ps input transition
     - 159.4
   * - With the clock's 19 ps slew at the slot pin
     - 164.8, flat timing's figure

Clock reconvergence pessimism (-2.5 ps in both), the top's clock at the slot
pin (238.3 against 238.1 ps) and via resistance (at most 3 ps) are not the
cause. The view was written after the slot's hold ECO, from its final
database. The fix at the source is commit df7add9: the views read their
extraction back, one corner a session, as before. The same fault shortened
every clock-to-output arc, which is likely a large part of r22's 145 ps
setup gap on ``blk_tready`` between sign-off and flat timing, but that was
not measured.

Not checked
-----------

The budget table by interface and the slot's constraints that follow it
are not done. A view-based top session at FF for this path, and the views'
effect on setup, were not run. The figures come from scratch sessions of
``sta`` and OpenROAD on 2 threads reading the databases named above.
