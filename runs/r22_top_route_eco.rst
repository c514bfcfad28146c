Top routed on the current RTL and the signed-off slot, its setup ECO by threshold voltage, and its sign-off run
==============================================================================================================

Runs, in the checkout, on the globally routed top of record r21 (RTL of commit
a48ab4d, top flow of commit bac638f, views of the slot of record r20):

1. ``make flow-route-gce_top FLOW_THREADS=12``: the top's route stage
   (``flow/gce_top/stage_route.tcl``) with the slot's full abstract.
2. ``make flow-gds-gce_top FLOW_THREADS=12 SIGNOFF_JOBS=12``: the new stage
   8_eco (``flow/common/eco_vt.tcl``, commits 7328d83 and 9ed8905), the final
   stage and the stream.
3. ``signoff run signoff/gce_top.toml -j 11 --record``, with the pending rows
   of record r21 in place.
4. ``make scan-shift-top SCAN_STAGE=final``, ``make own-flat-timing``,
   ``make own-slvt own-utilization own-channels``.

Detailed route
--------------

Pin access passed with the slot's full abstract, and the router ended clean
after 2 h 52 min of detailed routing (2 h 54 min for the stage) on 12 threads,
21.7 GB at its peak; r16 took 3 h 23 min on 7::

    [INFO DRT-0199]   Number of violations = 25438.
    [INFO DRT-0199]   Number of violations = 4115.
    [INFO DRT-0199]   Number of violations = 3145.
    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1033601 um.
    Total number of vias = 755622.

Setup ECO by threshold voltage (stage 8_eco)
-------------------------------------------

The kit's LVT, RVT and SLVT cells of one function and size have one outline
and one set of pins, so a swap needs no placement and no routing. The stage
reads sign-off's own parasitics of the routed top (its parasitics check on a
copy of the configuration that names ``7_route.odb``, 192 s), then works one
corner a session: at SS, each cell on a path short of 10 ps becomes SLVT,
round by round; at FF, TT and SS, swaps are taken back on every path short
of 5 ps of hold, and a path still short of hold gets one cell, the one nearest
its endpoint, as its RVT twin; the SS session takes back any RVT cell that a
setup path short of 10 ps holds. Clock-tree cells, clock gates, the
synchronizers' registers, the slots and the SRAMs are left alone. The
stage's own lines (flow's STA on sign-off's SPEF)::

    eco: before, at SS: setup WNS -161.7 ps, TNS -4552.6 ps; hold WNS 8.0 ps
    eco: round 1, 1053 cells to SLVT: setup WNS -161.7 ps, TNS -1217.8 ps; hold WNS 2.5 ps
    eco: 1100 cells to SLVT at SS
    eco: 1100 cells to SLVT and 0 to RVT, at FF: setup WNS 170.4 ps, TNS 0.0 ps; hold WNS -25.2 ps
    eco: 21 swaps to SLVT taken back at FF, 1079 stand
    eco: 82 cells to RVT for hold at FF, 82 in all
    eco: 3 cells to RVT for hold at TT, 85 in all
    eco: 1 swaps to SLVT taken back at SS, 1078 stand
    eco: after, at SS: setup WNS -161.7 ps, TNS -1159.3 ps; hold WNS 8.8 ps

Setup TNS fell from -4,553 to -1,159 ps; the worst path's cells were SLVT
already, apart from the clock gate that the stage leaves alone (see below),
and it did not move. Of the 85 cells made RVT for hold, 49 are crossbar
registers ahead of the slots' inputs. The hold misses left at FF are on paths
whose cells are all RVT or delay cells by then: the AHB inputs
(``ahb_hwrite`` to ``u_regs.u_ahb.data_write``, -23.1 ps in the stage's
session), whose capture register hangs on a fabric-clock leaf 121 ps after
the registers that the port budget takes as the mean, and seven
``u_slot1/blk_tdata`` inputs (-2.5 ps), from crossbar registers that the
stage made RVT through an RVT inverter. Those need
delay cells, and with them another detailed route of the whole top (the
slot's hold ECO showed that routing only the changed nets stops with
DRT-1231, record r20).

Sign-off
--------

``signoff run signoff/gce_top.toml -j 11 --record``, its lines as printed
(pending reasons cut)::

    PASS  lock, size, placement, structure, design, crossings, bench, equiv, grid,
          coverage, parasitics, corners, gatesim, power, exceptions, constrained,
          sdc, lvs, routing, mutants
    FAIL  macros       fail pending/*: nothing fails under the pending row gce_top:macros: remove the row
    OPEN  electrical   fail slew/func/SS: 116 pins over; worst wire28676/A 0.4324 ns (at most 0.32), wire32358/A 0.3844 ns
                       fail slew/func/TT: 93 pins over; fail slew/func/FF: 125 pins over (the same in shift mode)
    OPEN  slack        fail setup/func/SS: -0.16168 ns, u_slot4/blk_tready to _80663_/ENA; 15 of 23221 endpoints miss, by 1.159 ns in all
                       fail hold/func/FF: -0.019108 ns, ahb_hwrite to u_regs.u_ahb.data_write$_SDFFE_PN0P_/D; 11 of 23224 endpoints miss, by 0.0471 ns in all
                       (hold/shift/FF the same)
    OPEN  clocks       fail port_skew/func/SS/core_clk: 0.062408 ns (at most 0.044445), g_decoder[0].first_beat$_SDFFE_PN1P_/CLK at 0.5973, mean 0.5349; 18 of 1193 port registers over
                       fail port_skew/func/TT/core_clk: 0.050308 ns; 9 of 1193 port registers over
                       fail slew/func/TT: 128.73 ps (at most 60), u_gather.g_pack[5].u_pack.slot_data[228]$_DFFE_PP_/CLK; 48 of 10546 pins over
    OPEN  ir           fail drop/VDD: 2.5531 % (at most 2), 17.9 mV at u_slot7 (89.016, 73.464)
                       fail drop/VSS: 2.4116 % (at most 2), 16.9 mV at u_slot3 (550.368, 263.52)
    FAIL  rtl          fail pending/*: nothing fails under the pending row gce_top:rtl: remove the row
    PASS  drc          3 of 3 items passed, 3588 s
            note: the deck ran on 436 of the die's 2176 windows; --seed draws others
    FAIL  levels       fail pending/*: nothing fails under the pending row gce_top:levels: remove the row
    SIGNOFF FAIL gce_top (not signed off): 22 passed; failed: rtl, macros, levels; open: ir, slack, clocks, electrical
    figures: ... synth_cells=48407 ... wire_length_um=1.0336e+06 power_mw=386.13 setup_slack_ns=-0.16168 hold_slack_ns=-0.019108

The run took 1 h 0 min with 11 jobs, the DRC deck 3,588 s of it. Power is
the top's own cells at TT on the workload plus each slot at the 44.65 mW of
its own run (sign-off's note), and rests on the SRAMs' typical-only views: an
estimate. The figures went into ``runs/signoff.csv`` (``--record``).

The checks that record r16 failed and that the fixes since then were meant to
clear: the RTL check now pairs every register (r16: 2,238 wrong; commit
a48ab4d), the macros check finds the LEF that the layout was made with
(commit 1eb8bfe), structure and crossings pass with their entries, and the
ground drop of 403 mV on the spine's last VSS rail is gone (commit bac638f).
Both rails now miss the top's 2% share at the slots' current points, the four
west slots worst (VDD 0.682 V at ``u_slot7`` and ``u_slot0``, 0.6915 V at
``u_slot4`` and ``u_slot3``); the difference between west and east was not
analysed. The
rtl, macros and levels checks fail only on their pending rows, which this
run shows to be stale: the levels check now finds the slot's passing run of
record r20 on the same GDS. The rows were removed, and ``signoff run
signoff/gce_top.toml --only macros,levels,rtl`` (own ``--out``) ran again
on the same build::

    PASS  macros       7 of 7 items passed, 242 s
    PASS  rtl          7 of 7 items passed, 295 s
    PASS  levels       1 of 1 items passed, 0 s

The 15 setup misses at SS: eight clock-gate enables of the decoder slices'
registers from ``u_slot4/blk_tready`` (-116.8 to -161.7 ps), three gather
clock-gate enables from ``u_slot0/pix_tvalid`` (to -46.4 ps), one request
state register (-10.0 ps) and three gather middle-slice registers (to
-6.4 ps). TT and FF have none.

The slew misses are data nets, not the clock tree: 104 of the 116 at SS are
loads of three high-fanout nets, 79 on one BUFx10 net of 128 loads
(``net20123``, about 375 ps), 16 on another BUFx10 net of 107 loads and 9 on
a BUFx6f net of 19; the two worst are repeaters behind long wires
(``wire28676`` fed by a BUFx2, 432 ps). The repair before routing read them
under the limit on its estimates. The clock-pin slew miss is a gated branch of the gather's
pack registers whose buffer drives eight registers spread over 120 um; the
port-skew miss is a decoder's first-beat register on a leaf that spans
62 um.

Flat timing
-----------

``make own-flat-timing`` (both netlists, sign-off's parasitics of this top
and of the slot of record r20, one session per mode and corner)::

    func   SS  setup -306.5 ps   hold  +8.8 ps
    func   FF  setup  +53.5 ps   hold -48.9 ps   u_xbar.blk_tdata[135] to u_slot1/u_loader.skid_data[7]
    func   TT  setup  -75.2 ps   hold -19.2 ps
    shift  SS  setup +1320.4 ps  hold  +8.8 ps
    shift  FF  setup +1553.5 ps  hold -48.9 ps
    shift  TT  setup +1469.3 ps  hold -19.2 ps
    worst boundary setup path: -306.5 ps from u_slot4/u_loader.blk_tready$_SDFF_PN0_/QN to _80663_/ENA

The flat figures are worse than sign-off's, which times the slots by their
views: the worst setup path is the same ``u_slot4`` ready into ``_80663_/ENA``,
-306.5 ps flat against -161.7 ps, with the slot's ready 145 ps later at the
first top buffer's output than the view makes it. Flat, the slot's output
register ``u_loader.blk_tready`` drives the top's 35 fF wire through the
slot's own output buffer, a BUFx2 (``place4073``: 49 ps, then 85 ps of wire,
slew 286 ps at the far end), sized in the slot for the 5 fF that its
constraints load each output with; the slot's clock path to that register
(654 ps flat) also carries the 5% OCV. How much of the 145 ps each takes was
not separated.

The boundary hold miss at FF (-48.9 ps, ``u_xbar.blk_tdata[135]`` into
``u_slot1/u_loader.skid_data[7]``) reads -2.5 ps at sign-off. The view's hold
time at that pin is 124.4 ps; flat, the same quantity (the slot's clock path
of 244.7 ps, plus the register's 6.1 ps of hold, less the 86.0 ps of data
path inside the slot) is 164.8 ps. The 5% OCV, which a Liberty view's single
latency does not carry, accounts for about 16 ps of the 40.4 ps; the rest
was not explained.

Other own checks on the routed top
----------------------------------

::

    SCAN SHIFT PASS (10 chains, 77516 flops, 266 s)          (Verilator, slot final of r20)
    figure slvt_pct_gce_top 6.48      SLVT PASS (4,195 of 64,783 cells; r16: 5.65%)
    figure utilization_pct_gce_top 75.4   UTILIZATION PASS
    figure channel_max_um 6.912       CHANNELS PASS (all six)
    CLOCK SLEW gce_top PASS at SS, TT and FF in both modes, no clock-path limit in the top's SDC;
      worst clock pin clkbuf_leaf_1_fabric_clk_regs/A at 269.8 ps (TT)

Sign-off judges clock-pin slew at the registers (60 ps at TT, above). The
own check's worst pin is the input of a leaf buffer of the fabric clock's
register tree, behind a repair buffer (``wire22167``) that drives 68.6 fF:
the same leaf whose registers the AHB hold misses capture on, 121 ps late.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r16 (slot of r12)
   * - Setup at SS, sign-off (ps)
     - -161.7, 15 endpoints
     - -190.1, 900 endpoints
   * - Hold at FF, sign-off (ps)
     - -19.1, 11 endpoints
     - -13.6, 17 endpoints
   * - Flat setup at SS / hold at FF (ps)
     - -306.5 / -48.9
     - -190.1 / -35.5
   * - Slew misses at SS (pins)
     - 116, worst 432.4 ps
     - 183, worst 438.6 ps
   * - Port-register skew at SS (ps)
     - 62.4 (18 registers)
     - 68.8
   * - Clock-pin slew at TT (ps)
     - 128.73 (48 pins)
     - 201.23 (3 pins)
   * - Static IR drop, VDD / VSS
     - 2.55% / 2.41%
     - 1.13% / 57.57%
   * - RTL check
     - passes
     - 2,238 registers paired wrongly
   * - Detailed route
     - clean, 2 h 52 min, 12 threads
     - clean, 3 h 23 min, 7 threads

Worst paths
-----------

Sign-off's reports of this run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``; shift mode's hold misses are the func mode's,
and shift setup passes). Func setup at SS::

    Startpoint: u_slot4 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: _80663_ (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.5049    0.0161    0.0045    0.0045 ^ core_clk (in)
         2   23.7163    0.0177    0.0292    0.0336 ^ clktrunk_entry/Y (BUFx24_ASAP7_75t_L)
         2   76.7643    0.0478    0.0747    0.1083 ^ clktrunk_centre/Y (BUFx24_ASAP7_75t_L)
         4   37.7426    0.0455    0.1028    0.2111 ^ clktrunk_east/Y (BUFx16f_ASAP7_75t_L)
         1    4.7601    0.0176    0.0673    0.2784 ^ clktrunk_u_slot4/Y (BUFx12_ASAP7_75t_L)
                        0.0177    0.0006    0.2790 ^ u_slot4/core_clk (gce_slot)
         1   27.4488    0.1348    0.4501    0.7292 v u_slot4/blk_tready (gce_slot)
         1   26.7383    0.0238    0.0714    0.8006 v place19316/Y (BUFx16f_ASAP7_75t_SL)
         1   28.8963    0.0256    0.1190    0.9196 v wire32172/Y (BUFx12f_ASAP7_75t_SL)
         1    1.3836    0.0612    0.0917    1.0113 ^ _74353_/Y (NOR2x2_ASAP7_75t_SL)
         2    2.6938    0.0126    0.0224    1.0337 ^ place18202/Y (BUFx6f_ASAP7_75t_SL)
         1    2.0979    0.0088    0.0158    1.0495 ^ rebuffer22478/Y (BUFx6f_ASAP7_75t_SL)
         2    1.4244    0.0331    0.0086    1.0581 v _74354_/Y (NOR2x2_ASAP7_75t_SL)
         2    1.4805    0.0113    0.0233    1.0814 v place16503/Y (BUFx3_ASAP7_75t_SL)
         1    0.8189    0.0160    0.0171    1.0985 v _52023_/Y (AND3x1_ASAP7_75t_SL)
         1    0.9819    0.0189    0.0333    1.1318 v _52032_/Y (OR4x1_ASAP7_75t_SL)
         2    2.2076    0.0257    0.0345    1.1664 v _52033_/Y (OR3x1_ASAP7_75t_SL)
         1   20.5946    0.0358    0.0266    1.1930 v place15864/Y (BUFx6f_ASAP7_75t_SL)
         2   27.8594    0.0171    0.0440    1.2370 v place15863/Y (BUFx12f_ASAP7_75t_SL)
         1    1.3287    0.0397    0.0563    1.2933 ^ _73772_/Y (NOR2x2_ASAP7_75t_SL)
         2    6.4128    0.0178    0.0231    1.3164 ^ place15481/Y (BUFx6f_ASAP7_75t_SL)
         1    4.1104    0.0216    0.0315    1.3479 ^ _73773_/Y (AND3x4_ASAP7_75t_SL)
                        0.0222    0.0018    1.3498 ^ _80663_/ENA (ICGx1_ASAP7_75t_R)
                                            1.3498   data arrival time

                                  0.8889    0.8889   clock core_clk (rise edge)
                                  0.0000    0.8889   clock source latency
         1    1.9371    0.0146    0.0031    0.8920 ^ core_clk (in)
         2   23.0121    0.0177    0.0259    0.9180 ^ clktrunk_entry/Y (BUFx24_ASAP7_75t_L)
         2    7.7073    0.0341    0.0724    0.9904 ^ clktrunk_delay_022471/Y (BUFx4_ASAP7_75t_L)
         2   41.1464    0.0281    0.0349    1.0253 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         1    1.7308    0.0146    0.0748    1.1001 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.8098    0.0087    0.0190    1.1191 ^ clkbuf_1_0_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   14.1325    0.0198    0.0209    1.1400 ^ clkbuf_1_0_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   16.0319    0.0172    0.0234    1.1635 ^ wire22163/Y (BUFx16f_ASAP7_75t_SL)
         2   15.0592    0.0201    0.0436    1.2071 ^ delaybuf_22_core_clk/Y (BUFx24_ASAP7_75t_L)
         4   33.4588    0.0308    0.0347    1.2418 ^ delaybuf_21_core_clk/Y (BUFx24_ASAP7_75t_L)
         4    8.9179    0.0153    0.0314    1.2732 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
                        0.0155    0.0009    1.2741 ^ _80663_/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0267    1.2474   clock uncertainty
                                  0.0046    1.2520   clock reconvergence pessimism
                                 -0.0639    1.1881   library setup time
                                            1.1881   data required time
    -------------------------------------------------------------------------------------
                                            1.1881   data required time
                                           -1.3498   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.1617   slack (VIOLATED)

Func hold at FF::

    Startpoint: ahb_hwrite (input port clocked by fabric_clk)
    Endpoint: u_regs.u_ahb.data_write$_SDFFE_PN0P_
              (rising edge-triggered flip-flop clocked by fabric_clk)
    Path Group: fabric_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock fabric_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   19.7375    0.0286    0.0352    0.0352 ^ fabric_clk (in)
         1    2.3832    0.0111    0.0248    0.0601 ^ clkbuf_0_fabric_clk/Y (BUFx24_ASAP7_75t_L)
         1    1.6670    0.0065    0.0148    0.0748 ^ clkbuf_1_0__f_fabric_clk/Y (BUFx24_ASAP7_75t_L)
         1    2.3921    0.0169    0.0139    0.0887 ^ _80672_/GCLK (ICGx1_ASAP7_75t_R)
         2   14.9892    0.0102    0.0169    0.1056 ^ clkbuf_0__43448_/Y (BUFx24_ASAP7_75t_L)
         6   23.1869    0.0154    0.0246    0.1302 ^ clkbuf_1_1__f__43448_/Y (BUFx24_ASAP7_75t_L)
        24   23.8022    0.0158    0.0221    0.1523 ^ clkbuf_leaf_3__43448_/Y (BUFx16f_ASAP7_75t_L)
                        0.0186    0.0031    0.1555 ^ u_regs.u_ahb.hold[228]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1555 ^ input external delay
         1    0.6359    0.0060    0.0005    0.1560 ^ ahb_hwrite (in)
         1    0.5105    0.0130    0.0334    0.1894 ^ hold23062/Y (HB4xp67_ASAP7_75t_R)
         1    0.9254    0.0062    0.0137    0.2031 ^ input20301/Y (BUFx2_ASAP7_75t_R)
         1    0.7783    0.0156    0.0353    0.2384 ^ hold23063/Y (HB4xp67_ASAP7_75t_R)
         1    0.7052    0.0073    0.0193    0.2577 ^ _74248_/Y (OA211x2_ASAP7_75t_R)
                        0.0073    0.0001    0.2578 ^ u_regs.u_ahb.data_write$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2578   data arrival time

                                  0.0000    0.0000   clock fabric_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   20.8610    0.0295    0.0415    0.0415 ^ fabric_clk (in)
         1    2.8004    0.0116    0.0280    0.0695 ^ delaybuf_0_fabric_clk/Y (BUFx24_ASAP7_75t_L)
         1    2.7884    0.0070    0.0165    0.0861 ^ clkbuf_regs_1_fabric_clk/Y (BUFx24_ASAP7_75t_L)
         2   17.6276    0.0100    0.0162    0.1023 ^ clkbuf_0_fabric_clk_regs/Y (BUFx24_ASAP7_75t_L)
         5   10.3477    0.0096    0.0278    0.1301 ^ clkbuf_1_0_0_fabric_clk_regs/Y (BUFx16f_ASAP7_75t_L)
         8   68.5943    0.0170    0.0228    0.1529 ^ wire22167/Y (BUFx24_ASAP7_75t_SL)
        15   15.1444    0.0182    0.1189    0.2719 ^ clkbuf_leaf_1_fabric_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                        0.0185    0.0012    0.2730 ^ u_regs.u_ahb.data_write$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2810   clock uncertainty
                                  0.0000    0.2810   clock reconvergence pessimism
                                 -0.0041    0.2769   library hold time
                                            0.2769   data required time
    -------------------------------------------------------------------------------------
                                            0.2769   data required time
                                           -0.2578   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0191   slack (VIOLATED)

What this decides
-----------------

The top now routes and streams by make from its committed flow on the
signed-off slot, and 22 of sign-off's checks pass on it. What stands between
it and sign-off lies in three places, none of which the threshold-voltage ECO
can reach: (1) the slots' ready and valid outputs that cross the die into
clock-gate enables in one cycle, which the views show 145 ps better than flat
timing does, with slot output buffers sized for 5 fF; (2) the boundary
registers' OCV, which the views cannot carry (flat hold -48.9 ps at the slots'
inputs); (3) the top's data slews and the spread branches of its gated clock
tree, and 0.5 point of IR drop at the slots. Each needs a rebuild from the
slot's flow or the top's tree, and another detailed route of the top.

The routed top (``make build/flow/pictures/gce_top_final.png``, from this
run's GDS):

.. image:: pictures/gce_top_final_r22.png
