Top clock trunk and a taller spine, on the r09 slot's views
==========================================================

Runs: the top's stages by hand (``openroad ... flow/common/floorplan.tcl``
and the rest, ``FLOW_BLOCK=gce_top``, 3 to 6 threads) into scratch folders,
on the views of the routed slot of record r09, with the RTL of commit
303edc9 and the flow of commit 6346819. Two probes: the first on the
placed top of record r10 (spine 51.84 um), clock tree only; the second from
the floorplan with the spine at 60.48 um, through the global route and its
repair. These probes decided the flow of commit 6346819; the top of record
r13 is the make run on the re-routed slot.

Clock tree
----------

Record r10 let the tree builder balance the slots' clock pins as macro sinks
(insertion 312.6 ps from the slot view), and the top's registers came out
601 to 765 ps late, with hold repair stopped at 12,123 buffers. The top's
clock tree is now built in ``flow/gce_top/stage_cts.tcl`` in two parts:
the tree builder makes the register tree with the slot pins held out, and a
trunk of placed buffers (BUFx24 entry under the north pin, BUFx24 at the
spine's centre, a BUFx16f in each half of the spine, a BUFx12 beside each
slot pin) feeds the slots. Delay stages on the trunk's slot side bring the
slot pins plus the slot's insertion (265.3 ps, midway between the view's
218.1 ps minimum and 312.6 ps maximum tree path) to the registers' mean.

A first version hung the register tree's root from the spine's centre. The
tree builder had put the root and its eight latency buffers (BUFx24, for the
gated branches) under the north pin, so the ungated registers' clock ran
down the channel, back up and down again, and arrived 110 ps after the
gated ones (median 759 against 648 ps)::

    balance: pass 0, 9775 registers from 595.5 to 816.8 ps, target 651.9, 254 leaves early

Hung from the entry buffer instead, where the tree builder built it::

    balance: pass 0, 9775 registers from 551.8 to 676.6 ps, target 604.8, 232 leaves early
    balance: pass 2, 9775 registers from 592.2 to 676.6 ps, target 604.8, 0 leaves early
    cts: step 3, slot pins 353.5 ps + insertion 265.3 = 618.9, registers 615.3 ps
    [INFO RSZ-0046] Found 6049 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6531 hold buffers.

Hold repair, which may now use the kit's delay cells (HB1xp67 to HB4xp67),
met hold with 6,531 buffers instead of running out at 12,123.

Spine
-----

The specification's rule grows the spine one step when M4 or M6 passes 70%
at the placed top's worst cut. Record r10's global route after the tree left
449 overflowing gcells in the spine, and its trial route read M4 at 69.3%.
At 60.48 um (die 639.36 x 336.96 um) the placed top's trial route reads
(``flow/common/congestion.tcl``)::

    layer cuts tracks average_nets worst_nets worst_at_um average_pct worst_pct
    M2 1120 1662 416 696 299.8 25.0 41.9
    M4 1120 1247 472 803 295.8 37.9 64.4
    M6 1120 935 227 532 298.1 24.3 56.9

and the global route after the tree finishes in 5 min 33 s with no
overflow, where record r10's did not finish in 55 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1224569        373247           30.48%             0 /  0 /  0
    M4             1863913        644413           34.57%             0 /  0 /  0
    M6             1236902        275046           22.24%             0 /  0 /  0
    M7             2477286          7116            0.29%             0 /  0 /  0
    Total         10437742       1719813           16.48%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure (spine 60.48 um)
     - Placement
     - Clock tree and repair
     - Global route and repair
   * - WNS / TNS (ps)
     - -93.9 / -373
     - -114.0 / -1,245
     - -198.8 / -7,042
   * - Hold WNS (ps)
     - ideal clock
     - +10.0 (6,309 hold buffers)
     - +1.7
   * - Cells
     - 51,534
     - 60,011
     - 61,198
   * - Utilization with the slots
     - 74.6%
     - 75.2%
     -
   * - Slot pins / register mean (ps, SS)
     -
     - 341.5 to 343.7 / 594.8
     -

Setup after the global route
----------------------------

The worst endpoints after the repair at global route, without the
repeaters described below::

    scan_out[7] (output)                                      -198.82
    g_request[0].u_request.state[0]$_DFF_P_/D                 -115.46
    u_gather.g_output[1].u_mid_slice.out_data[273]$_DFFE_PP_/D -102.00
    u_slot6/seam_in_data[6] (gce_slot)                        -100.35
    clone_1__81070_/ENA (ICGx1_ASAP7_75t_R)                    -93.18
    u_scoreboard.left_ok[2]$_SDFFE_PP0P_/D                     -88.92

Three causes stand out. The top's registers sit 550 to 680 ps down their
tree, and with 5% derates early and late on the parts that two registers do
not share, a pair whose branches part near the root loses up to about 60 ps
(a scoreboard path after the tree: launch clock 643.7 ps, capture 559.9 ps).
Clock gates sit high in the tree, about 200 ps ahead of their registers, so
enables that come from a slot output (the decoder slices' enables from the
slots' ``blk_tready``, -129 ps after the tree) have 200 ps less. And the
func-mode ``scan_out`` ports are driven from the slots' own scan outputs,
whose clock-to-output in the slot view is about 430 ps, across a slot row to
the north edge against the locked 400 ps budget. The func-mode scan inputs'
setup paths (-164 ps in record r10) are gone: with ``scan_en`` held low no
scan input reaches a register's next state, so ``sdc/gce_top_func.sdc`` makes
their setup false and keeps their hold.

Repeaters on long nets
----------------------

That global route also left 113 pins over the 320 ps slew limit: long
two-pin nets in the spine (a crossbar output on an INVx3 across 120 um, a
BUFx3 across 173 um), delay cells' nets down the middle channel, and the
scan enable at the clock gates' clones. Nothing can stand over a slot or in
a channel, so the tree stage of the top now runs ``repair_design
-max_wire_length 100 -slew_margin 20 -cap_margin 20`` after hold repair
(commit 7a22a69). A third probe from the same placement with it::

    [INFO RSZ-0037] Found 2880 long wires.
    [INFO RSZ-0038] Inserted 3678 buffers in 2897 nets.

.. list-table::
   :header-rows: 1

   * - After the global route and its repair
     - Without repeaters
     - With repeaters
   * - WNS / TNS (ps)
     - -198.8 / -7,042
     - -134.0 / -4,623
   * - Hold WNS (ps)
     - +1.7
     - +2.3
   * - Pins over the slew limit
     - 113
     - 4
   * - Cells
     - 61,198
     - 64,431
   * - Overflow
     - 0
     - 0

With the repeaters the worst endpoints are the clock-gate enables of the
decoder slices (-134.0 ps), and ``scan_out[7]`` no longer leads.
