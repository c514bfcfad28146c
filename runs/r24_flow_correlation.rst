Flow timing against sign-off on the routed top of record r22
============================================================

The final stage of record r22 reported +20.1 ps of setup slack on the top,
where sign-off read -161.7 ps, and a hold WNS of -94.1 ps at SS, where
sign-off read +8.8 ps. This record finds where the flow's timing and
sign-off's part, endpoint by endpoint, and what removes each difference.

Runs: no stage of the flow and no sign-off run was made again. Each
experiment is one OpenROAD session (``-threads 2``) that sources the
flow's own ``flow/common/session.tcl`` and ``flow/gce_top/clock.tcl``,
loads one database of record r22 (``4_place``, ``6_grt`` or ``8_eco``, which
``final`` copies), reads ``sdc/gce_top_func.sdc`` and reports the worst path
into each endpoint of a fixed list: the 15 setup misses of sign-off at SS,
its 11 hold misses at FF, and the worst setup endpoints of the flow's place
and final reports. Sign-off's figures are from its own run of record r22
(``timing/func/SS`` and ``timing/func/FF`` in its folder). Its STA reads
the SPEF, the SDC and the SPEF again, one corner a session, with every clock
propagated, on the kit's Liberty with one edit (the ``when`` condition of
the clock gates' CLK to GCLK fall arc removed).

Causes
------

**The final stage times without wires.** ``extract_parasitics`` fills the
database, but the timer is given nothing: straight after it, the final
stage's session reports ``Found 66522 unannotated drivers``. Every figure of
the final report (and of ``report_stage`` wherever it follows an
extraction) is the cells' delay into pin loads alone. The slot ready path
into ``_80663_/ENA`` reads +206.4 ps that way. Written out with
``write_spef`` and read back in the same session, the flow's extraction
gives every listed endpoint to 0.1 ps of sign-off, and its SPEF is
sign-off's byte for byte apart from the date line (sign-off sets the via
resistances that the kit's ``setRC.tcl`` gives, and the flow sources that
file). The extraction itself therefore needs no correction. The slot's
final report of record r20 (+45.1 ps setup, -48.2 ps hold, against
sign-off's +5.2 and +1.2) shows the same fault, and the earlier slot hold
figure of -22.2 ps against +19.3 ps most likely does too (its report was
not found among the records).

**The slot's views carry no wire.** ``flow/common/abstract.tcl`` writes the
views after the same bare extraction. In the view session on the slot of
record r20 at SS, the ready output ``blk_tready`` arrives at 423.3 ps with
the clock pin at 308.3 ps; with sign-off's SPEF of that slot read in the
same session it arrives at 531.3 ps with the clock pin at 364.7 ps (55,596
drivers unannotated before, 251 after). The view of ``core_clk`` says 313.3
ps of insertion (``max_clock_tree_path``, rise). Sign-off reads the same
views at the top, so it agrees with the flow here and both differ from the
flat timing (record r22: -306.5 ps flat against -161.7 ps), and the top's
trunk is balanced to an insertion about 56 ps short.

**Port budgets taken before the parasitics.** ``at_mean_arrival`` picks the
register nearest the clock's mean arrival when the SDC is read. The flow
reads the SDC before it reads or estimates parasitics, so the pick is made
on an unwired tree, and the AHB inputs count from another register. At FF
on sign-off's SPEF, constraints first (as the 8_eco sessions read them):
``ahb_hwrite`` into ``u_regs.u_ahb.data_write`` reads -23.1 ps, the
figure of the 8_eco stage's log; parasitics, constraints, parasitics (as
sign-off): -19.1 ps, sign-off's. The other listed endpoints do not move.

**Corners loaded together.** The kit's FF file of the RVT SIMPLE cells is a
later release than its SS file, and seven of its cells (XOR2, XNOR2 and
HAxp5, 925 instances in the top) have timing groups that the SS cell lacks
(``STA-1111 ... timing group combinational not found``). With SS and FF in
one session, as the tree, global-route and repair stages load them, the FF
arcs of those cells are wrong: on sign-off's SPEF in sign-off's read order,
1,920 setup and 1,470 hold endpoints at FF differ from sign-off by more than
0.5 ps (hold from -1.4 to +5.8 ps, setup from -2.1 to +10.8 ps), while SS
agrees within 1.04 ps. ``_53199_`` (XOR2x2, B to Y) is 24.3 ps there and 35.1 ps at
FF alone. The port budgets' reference register moves as well: the AHB hold
reads -21.8 ps with both corners and the constraints first, -19.7 ps with
both corners in sign-off's order.

**Global-route estimate.** With the ECO's 1,163 threshold swaps applied to
the globally routed database, so that its cells are those that sign-off
timed, the global-route estimate is 15 to 30 ps pessimistic on each long
spine wire of the slot ready path (``place19316`` to ``wire32172``: 102.9 ps
estimated, 72.5 ps extracted) and 43 ps optimistic on the fabric clock's
leaf wire from ``wire22167`` (46.3 against 89.6 ps at FF). The AHB hold at
FF reads +27.6 ps against -19.1 ps: 24 ps of it is the port budget's
reference register (``committed[100]`` at 179.5 ps, sign-off's
``hold[228]`` at 155.5 ps) and 19 ps the late leaf. The slot input hold
misses read +17 to +20 ps. Why the estimate and the extraction part on
these two nets was not found.

**Placement: ideal clocks and the placement estimate.** At placement the
clocks are ideal, so the top's clock gates look like registers, although
the tree clocks them about 150 ps ahead of the registers' mean (0.385 ns
against 0.535 ns at SS for ``_80663_``). On the routed netlist and
sign-off's SPEF, ideal clocks read +43.2 ps at ``_80663_/ENA`` against
-161.7 ps propagated. The placement estimate on the routed netlist (clocks
propagated) reads -107.0 ps there and +195.4 ps at the gather's middle
slice (-6.4 ps extracted). Placement therefore repairs the reset fanout
(``rst_n`` to ``finish_q[2]``, -145.5 ps) and not the paths that sign-off
fails.

**What does not differ.** The SDC is the same file in both; it reads none
of sign-off's variables (``SIGNOFF_MODE`` and the rest) and sets no pin
latency, which sign-off would drop. Derates (5% on cells and nets, early
and late) and uncertainty (26.7 ps setup, 8 ps hold) come from the same SDC in both and
appear in both reports alike. Case analysis freed for repair moves none of
the listed endpoints (global route at SS and FF, 8_eco at FF). Sign-off's
edit of the clock gates' Liberty moves none (the kit's own files give
sign-off's slack to 0.1 ps). The slot views are the same files in both.
Clocks are propagated in both from the tree stage on. With SS and FF in one
session and sign-off's read order, all 23,907 setup endpoints at SS (clock
gating, recovery and removal checks among them) are within 1.04 ps of
sign-off's.

Correlation
-----------

Slack in ps of the worst path into each endpoint. Sign-off, final and 8_eco
columns are on the routed top (``8_eco.odb``, which ``final.odb`` copies).
``4_place`` is the flow's own view at SS only (ideal clocks, placement
estimate); hold there and in the final report as it stands is at SS, marked.
``6_grt`` loads SS and FF together with the global-route estimate, as the
stage does; the next column applies the 8_eco swaps to it first. The 8_eco
sessions read the constraints ahead of sign-off's SPEF, one corner each. The
last column reads the final stage's own extraction back, one corner a
session, parasitics around the constraints (its SPEF is sign-off's, so the
FF column was timed on sign-off's file).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - Sign-off
     - 4_place
     - 6_grt
     - 6_grt, ECO swaps applied
     - final, as reported
     - 8_eco sessions
     - final, extraction read back
   * - ``_80663_/ENA``
     - setup SS
     - -161.7
     - 30.1
     - -184.1
     - -184.2
     - 206.4
     - -161.7
     - -161.7
   * - ``_80667_/ENA``
     - setup SS
     - -146.4
     - -0.1
     - -170.0
     - -170.1
     - 221.7
     - -146.4
     - -146.4
   * - ``_80668_/ENA``
     - setup SS
     - -145.5
     - 11.6
     - -164.6
     - -164.7
     - 230.9
     - -145.5
     - -145.5
   * - ``_80664_/ENA``
     - setup SS
     - -130.9
     - 65.8
     - -152.2
     - -152.2
     - 228.3
     - -130.9
     - -130.9
   * - ``_80659_/ENA``
     - setup SS
     - -130.0
     - 34.2
     - -152.7
     - -153.0
     - 245.8
     - -130.0
     - -130.0
   * - ``_80655_/ENA``
     - setup SS
     - -125.6
     - 1.4
     - -140.5
     - -140.5
     - 263.7
     - -125.6
     - -125.6
   * - ``_80660_/ENA``
     - setup SS
     - -124.2
     - 46.2
     - -145.6
     - -145.9
     - 264.3
     - -124.2
     - -124.2
   * - ``_80656_/ENA``
     - setup SS
     - -116.8
     - 14.6
     - -124.1
     - -124.2
     - 256.4
     - -116.8
     - -116.8
   * - ``clone_1__80626_/ENA``
     - setup SS
     - -46.4
     - not in netlist
     - -30.8
     - -30.8
     - 389.3
     - -46.4
     - -46.4
   * - ``g_request[0].u_request.state[0]$_SDFFE_PN0P_/D``
     - setup SS
     - -10.0
     - 35.2
     - -66.8
     - -37.2
     - 231.4
     - -10.0
     - -10.0
   * - ``u_gather.g_output[0].u_mid_slice.out_data[276]$_DFFE_PP_/D``
     - setup SS
     - -6.4
     - 32.7
     - -73.1
     - -30.7
     - 408.7
     - -6.4
     - -6.4
   * - ``u_gather.g_output[0].u_mid_slice.out_data[262]$_DFFE_PP_/D``
     - setup SS
     - -5.7
     - 39.9
     - -44.8
     - -26.0
     - 408.7
     - -5.7
     - -5.7
   * - ``_80624_/ENA``
     - setup SS
     - -4.9
     - 242.9
     - 17.3
     - 34.3
     - 363.6
     - -4.9
     - -4.9
   * - ``_80625_/ENA``
     - setup SS
     - -2.8
     - 242.6
     - 19.9
     - 37.0
     - 363.9
     - -2.8
     - -2.8
   * - ``u_gather.g_output[0].u_mid_slice.out_data[261]$_DFFE_PP_/D``
     - setup SS
     - -2.0
     - 42.1
     - -48.4
     - -29.6
     - 406.9
     - -2.0
     - -2.0
   * - ``u_regs.u_ahb.data_write$_SDFFE_PN0P_/D``
     - hold FF
     - -19.1
     - 55.6 (SS)
     - 25.3
     - 27.6
     - 105.4 (SS)
     - -23.1
     - -19.1
   * - ``u_regs.u_ahb.data_phase$_SDFFE_PN0P_/D``
     - hold FF
     - -6.4
     - 55.3 (SS)
     - 37.8
     - 39.7
     - 171.4 (SS)
     - -10.4
     - -6.4
   * - ``u_regs.u_ahb.data_word$_SDFFE_PN0P_/D``
     - hold FF
     - -6.3
     - 52.5 (SS)
     - 35.4
     - 40.2
     - 238.1 (SS)
     - -10.3
     - -6.3
   * - ``u_regs.u_ahb.fabric_rst_n$_DFF_P_/D``
     - hold FF
     - -4.3
     - 27.2 (SS)
     - 41.2
     - 43.6
     - 206.7 (SS)
     - -8.3
     - -4.3
   * - ``u_slot1/blk_tdata[53]``
     - hold FF
     - -2.5
     - 208.2 (SS)
     - 11.5
     - 18.5
     - 111.0 (SS)
     - -2.5
     - -2.5
   * - ``u_slot1/blk_tdata[64]``
     - hold FF
     - -2.5
     - 207.0 (SS)
     - 10.3
     - 17.4
     - 110.5 (SS)
     - -2.5
     - -2.5
   * - ``u_slot1/blk_tdata[83]``
     - hold FF
     - -2.3
     - 203.6 (SS)
     - 11.0
     - 17.8
     - 111.0 (SS)
     - -2.3
     - -2.3
   * - ``u_slot1/blk_tdata[87]``
     - hold FF
     - -1.7
     - 208.2 (SS)
     - 11.7
     - 18.8
     - 111.0 (SS)
     - -1.7
     - -1.7
   * - ``u_slot1/blk_tdata[85]``
     - hold FF
     - -1.0
     - 206.9 (SS)
     - 12.1
     - 19.2
     - 111.0 (SS)
     - -1.0
     - -1.0
   * - ``u_slot1/blk_tdata[52]``
     - hold FF
     - -0.7
     - 210.1 (SS)
     - 12.3
     - 19.3
     - 111.0 (SS)
     - -0.7
     - -0.7
   * - ``u_slot1/blk_tdata[84]``
     - hold FF
     - -0.3
     - 207.7 (SS)
     - 12.4
     - 19.5
     - 111.4 (SS)
     - -0.3
     - -0.3
   * - ``u_scoreboard.finish_q[2]$_SDFF_PN0_/D``
     - setup SS
     - 87.5
     - -145.5
     - 11.6
     - 11.6
     - 493.9
     - 87.5
     - 87.5
   * - ``u_map.mirror_base[12]$_DFF_P_/D``
     - setup SS
     - 29.3
     - 172.1
     - 17.5
     - 17.5
     - 20.1
     - 29.3
     - 29.3

Fixes
-----

The final stage writes its extraction out and reads it back, with the
constraints read between the two reads, and reports hold at FF in a
session of its own. For the top this is ``flow/gce_top/stage_final.tcl``
with ``flow/gce_top/final_corner.tcl``, which ``mk/flow.mk`` takes where a
block has them (the slot's stage keys stay as they are). The 8_eco sessions
of the top (``flow/common/eco_vt.tcl``, read by the top alone) read the
constraints between two reads of sign-off's SPEF, as sign-off does. These
re-key the top's 8_eco, final and GDS only.

The top's proposed final stage and its FF session were run on ``8_eco.odb``
of record r22 in a scratch copy of the flow, and give sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Final stage of record r22
     - Proposed final stage
     - Sign-off, record r22
   * - Setup WNS at SS
     - +20.1
     - -161.7
     - -161.7
   * - Setup TNS at SS
     - 0.0
     - -1,159.3
     - -1,159
   * - Hold WNS at SS
     - -94.1
     - +8.8
     - +8.8
   * - Hold WNS at FF
     - not reported
     - -19.1
     - -19.1
   * - Worst setup endpoint
     - ``u_map.mirror_base[12]``
     - ``_80663_/ENA``
     - ``_80663_/ENA``

The shared scripts need the same change in ``flow/common/final.tcl``,
``flow/common/abstract.tcl`` and ``flow/common/eco_hold.tcl``. The abstract
now reads its extraction back (commit df7add9), which rewrote the slot's
views and re-keyed the top from its floorplan. ``flow/common/final.tcl``
would re-key the slot's final and GDS, and is left for the next slot rebuild. The views will then carry the
slot's wires: the ready outputs about 108 ps later and 56 ps more
insertion, which moves the top's trunk balance and its worst paths, and
should bring sign-off's top figures toward the flat ones. ``eco_hold.tcl``
re-keys the slot's 8_eco, whose detailed route is the long part of a slot
rebuild, and is best left for the next one.

Left open: the stages that load SS and FF together (tree, global route and
their repair) keep the wrong FF arcs of the seven RVT cells, and the
global-route estimate stays about 20 ps pessimistic on the spine's ready
paths and optimistic on the fabric clock's leaf wire. Placement keeps ideal
clocks, so the clock gates' early capture is first seen after the tree.

Not checked
-----------

Of the proposed scripts only the top's final stage and FF session were run
(above). The ECO scripts' new read order was timed by hand in sessions
that read the same files in the same order. No slot view was written: the
abstract's change rests on the view session above, which read sign-off's
SPEF after the constraints. 
``flow/common/final.tcl`` holds the same lines as the top's new stage but
was not run on the slot. TT was not compared. Shift mode was not
compared, although its hold misses at sign-off are func mode's. The
global-route estimate's difference on the two nets was measured but not
explained, and the tree stage's view (placement estimate, clocks
propagated) was taken only from its own report (-108.0 ps at
``_80667_/ENA``). The slot's views were timed in one session at SS, the FF
and TT views not at all.
