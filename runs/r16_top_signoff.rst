Top routed on the slot of record r12, and its first whole sign-off run
=====================================================================

Runs, in a scratch checkout of commit 92c12b5 holding copies of the build
folders of records r12 (slot) and r13 (top): the top's route stage
(``flow/gce_top/stage_route.tcl``, 7 threads) from r13's globally routed
database, the final stage and the stream, ``make scan-shift-top
SCAN_STAGE=final``, ``signoff run signoff/gce_top.toml -j 4 --record``, a
parasitics-only run of the r12 slot (``signoff run signoff/gce_slot.toml
--only parasitics``, for flat timing) and ``make own-flat-timing``. The top's
sign-off configuration carried the [[allow]] and [[crossing]] entries of
commit 7af7994 only in the structure and crossings reruns below.

The slot inside this top is record r12's: its RTL predates the packing of
commit ce15c54 (no change of function, see record r12) and its layout is the
one whose three input paths missed setup by 14.5 ps. The top's sign-off
therefore judges the r12 slot's GDS and views, and its levels check has no
passing slot run to read. This top is a record of the top's own layout and
checks, not a hand-off.

Detailed route
--------------

Pin access passed with the slot's full abstract (record r13) and the router
ended clean after 3 h 23 min on 7 threads (19.7 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 25634.    (1 h 08 min)
    [INFO DRT-0199]   Number of violations = 3745.     (1 h 29 min)
    [INFO DRT-0199]   Number of violations = 2787.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report read -35.8 ps setup and -22.0 ps hold at SS on its
own extraction, against sign-off's -190.1 ps; like the slot's hold figure
(record r12), the final report's slack is not trusted until the difference
is explained.

Scan shift through the routed top (Verilator, slot netlist of r12)::

    SCAN SHIFT PASS (10 chains, 77535 flops, 174 s)

Sign-off run
------------

``signoff run signoff/gce_top.toml -j 4 --record`` in the scratch checkout
(its figures were not copied into runs/signoff.csv, since the slot inside is
r12's). Checks and their first lines, as the run printed them::

    PASS  size, placement, design, grid, equiv, parasitics, corners, bench, coverage,
          power, lvs, exceptions, constrained, sdc, routing, gatesim, mutants
    FAIL  structure    constant_output: 5 constant outputs not listed under [[allow]] (ahb_hrdata[29], ...)
                       unread_input: 13 unread inputs not listed under [[allow]] (ahb_haddr[0], ...)
    FAIL  crossings    unlisted/func: 296 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 183 pins over; worst clkbuf_leaf_30_core_clk_regs/A 0.4386 ns (at most 0.32)
                       port_buffers: 8 ports meet logic with no buffer or pad between: dec0_tready, dec3_tready, ...
    FAIL  slack        setup/func/SS: -0.19009 ns, u_scoreboard.entry_col_high[12] to u_scoreboard.column_count[721]; 900 of 23261 endpoints miss
                       hold/func/FF: -0.013604 ns, u_scoreboard.column_count[319] to u_scoreboard.column_count[959]; 17 of 23264 endpoints miss
    FAIL  macros       lef/gce_slot: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  clocks       port_skew/func/SS/core_clk: 0.068803 ns (at most 0.044445), g_decoder[0].first_beat at 0.6689, mean 0.6001
                       slew/func/TT: 201.23 ps (at most 60), u_reset.u_sync.stage[1]$_DFF_P_/CLK; 3 of 10565 pins over
    FAIL  ir           drop/VSS: 57.57 % (at most 2), 403 mV at wire29656 (454.626, 197.64)
    FAIL  rtl          registers: 2238 of 9180 registers' next states differ from the RTL: u_scoreboard.done_pointer[0], ...
                       note: 1394 registers of the RTL have no partner: u_scoreboard.column_count[1][511], ...
    PASS  drc          3 of 3 items passed, 6893 s
                       note: the deck ran on 436 of the die's 2176 windows; --seed draws others
    FAIL  levels       gce_slot: no run of its own has judged this GDS
    SIGNOFF FAIL gce_top (not signed off): 19 passed; failed: rtl, structure, crossings, macros, ir, slack, clocks, electrical, levels
    figures: bench_pixels_per_cycle=12.474 ... wire_length_um=1.0265e+06 power_mw=29.449 setup_slack_ns=-0.19009 hold_slack_ns=-0.013604

The run took 1 h 55 min with 4 jobs, most of it the DRC deck (436 windows).
Power (29.4 mW at TT on the workload) counts the slots only as their Liberty
views state, and is an estimate.

Structure and crossings: the ports are the interface's (no wait states,
OKAY only, reserved bits, word offsets, TID bit 2 of rgba0), and the
crossings are the register snapshot's handshake and held data and the scan
inputs. With the [[allow]] and [[crossing]] entries of commit 7af7994, a rerun
of those two checks on the same netlist (``--only structure,crossings``)
passed::

    PASS  structure    7 of 7 items passed, 37 s
    PASS  crossings    6 of 6 items passed, 45 s
            note: listed with a reason, and not verified: other/scan_in

Flat timing
-----------

``make own-flat-timing`` (both netlists and each level's sign-off
parasitics, one session per mode and corner; the slot's from a
parasitics-only run of record r12's slot)::

    func   SS  setup -190.1 ps   hold  +3.6 ps
    func   FF  setup +121.1 ps   hold -35.5 ps  u_xbar.blk_tdata[230] to u_slot1/u_loader.skid_data[102]
    func   TT  setup  +17.3 ps   hold  -1.7 ps
    shift  SS  setup +1268.8 ps  hold  +3.6 ps
    shift  FF  setup +1513.9 ps  hold -35.5 ps

Boundary setup at SS reaches -186.8 ps (``u_slot0``'s ``pix_tvalid`` register
to a decoder slice's clock-gate enable ``clone_1__81070_/ENA``), and the
boundary hold misses at FF lie on the slots' input registers, where the slot
alone passes by 1.3 ps (record r12): the slot's Liberty view does not show
them to the top's sign-off. The trunk balances the slots' pins at SS only.

Own checks on the routed top: SLVT share 5.65% (``scripts/slvt_share.tcl``),
utilization 75.5% with the slots (``scripts/utilization.tcl``), channels
6.912 um all six (``scripts/channels.tcl``), all passing.

.. image:: pictures/gce_top_final_r16.png
