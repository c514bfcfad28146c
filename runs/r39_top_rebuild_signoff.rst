Top routed and signed off on the rebuild; clock-gate steps lifted
=================================================================

Record r38 rebuilt both levels on the RTL of commit cb76272 and took the top
to the end of its global-route stage (run S below, ``FLOW_THREADS=6``). This
record takes run S through detailed route, the setup ECO, the final stage
and GDS, signs it off, and runs the project's own checks on it. It then
traces the worst class, the clock-gate enables, to the leaf balance of the
flow's tree and global-route stages, and judges a change to that balance at
the global route (run G). Figures are the flow's own at SS unless a line
names sign-off.

The RTL of the sign-off is commit 0361f44: its top netlist is byte for byte
run S's synthesis on cb76272 (the two differ only in simulation assertions
under ``ifndef SYNTHESIS``, commit ee90e97), and the slot is record r38's,
signed off there.

Run S: detailed route to GDS
----------------------------

The global-route stage ended at -240.4 ps (TNS -14,663 ps, hold -9.2 ps,
86,118 cells, 77.11%), with no congestion marker after its incremental
route. Its worst endpoints were the clock-gate enables of slot 0's pixel
slice (``_100013_``, ``_100014_`` and their copies).

- Detailed route: violations 43,779, 8,785, 6,849, 353, 84, 19, 7, 7, 0;
  1 h 29 min on 6 threads (run V2 of record r36: 41,752 to 0 in about an
  hour).
- Setup ECO by threshold voltage (``flow/common/eco_vt.tcl``) on sign-off's
  own parasitics of the routed database: -217.2 ps (TNS -37,347 ps) before;
  5,547 cells to SLVT in three rounds, -201.0 ps (TNS -2,521 ps); the hold
  sessions put 93 cells back to RVT at FF and took 8 swaps back at SS; after
  the ECO at SS -201.0 ps, TNS -4,891 ps, hold +5.7 ps; at FF hold -10.5 ps.
- Final stage: SLVT 11.2% of 86,118 cells.

Sign-off
--------

From a checkout of commit 0361f44 whose build folder holds run S and record
r38's slot and slot run:

``signoff run signoff/gce_top.toml -j 8`` took about 1 h 12 min; its DRC
check ended at 4,041 s::

    SIGNOFF FAIL gce_top (not signed off): 22 passed; failed: rtl, ir,
    record; open: slack, clocks, electrical, goals; not applicable: lock,
    frozen, antenna, rebuilt, faults

Passed among the 22: bench 16 of 16, coverage, mutants, gate-level
simulation 24 of 24, equivalence with the synthesis netlist, LVS, routing,
DRC (no violation on the deck's 436 sampled windows of 2,176; 245,947
markers of 18 rules that stock blocks break too are not judged), the
levels check against the slot's run, crossings, constraints and power
(405.9 mW at TT, 357.5 mW of it in the slots' own runs and the SRAMs:
estimate, typical-only SRAM views). Figures of the run: setup -201.0 ps at
SS, -18.4 ps at TT, +84.2 ps at FF; hold -10.5 ps at FF, +5.7 ps at SS,
+6.2 ps at TT; static IR drop 1.129% (7.9 mV; estimate, typical-only SRAM
views), under the top's 2%; 86,120 placed cells, 12,957 um2 of standard
cells, 77.1% utilization, 1,424,028 um of wire.

The three failures:

- ``ir``: the drop passes, and the pending row for the drop of record r22
  now had nothing under it. The row is removed.
- ``record``: six figures differ by more than 2% from ``runs/signoff.csv``,
  which held record r22's run (synthesis cells 60,578 against 48,407 before
  the credit flow control, slices and image numbers; power 405.9 against
  386.1 mW; setup -201.0 against -161.7 ps). A second full run with
  ``--record`` writes this layout's figures there (below).
- ``rtl``: described after the timing below.

With the three mended, a second full run on the same layout
(``signoff run signoff/gce_top.toml -j 7 --record``, its own output
folder, 1 h 25 min) ended::

    SIGNOFF OPEN gce_top (not signed off): 24 passed; open: slack, clocks,
    electrical, goals; not applicable: lock, frozen, antenna, rebuilt,
    faults, record

``--record`` wrote its figures to ``runs/signoff.csv`` (the record check is
not compared in a run that writes it).

The lock check read N/A in that run only because the checkout stood outside
the project's folder; the landing runs compare it.

Timing at SS by class of endpoint (func mode; 123 endpoints, TNS -4.891 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst path's start
   * - clock-gate enables
     - 34
     - -201.0
     - slot 0's pixel-slice valid (``u_gather.g_pack[0].u_slot_slice.out_valid``),
       through the merge's pick, into that slice's own gates (-201.0 to
       -133.9 ps); then the merge's pick into the output slices' gates
       (-108.7 ps) and the crossbar's select into the landing gates (-92.0 ps)
   * - merge output slices (``u_mid_slice``)
     - 34
     - -115.0
     - the merge's pick (``u_gather.g_output[1].pick[1]``)
   * - landing entries
     - 14
     - -42.2
     - crossbar select
   * - decoder west registers (``g_decoder[].west_data``)
     - 36
     - -26.4
     - the input port ``dec1_tlast``
   * - request state
     - 3
     - -13.1
     - the request's own image number
   * - map tile column, scoreboard row
     - 2
     - -9.6
     - configuration

Setup at TT misses on one endpoint (-18.4 ps, the same gate). Hold at FF
misses on 18 endpoints by 78.8 ps in all, the worst -10.5 ps from the input
``ahb_hresetn`` into the fabric reset register of ``u_regs.u_ahb``. Slew:
31 pins over 320 ps at SS, the worst a crossbar select's driver (553 ps) and
landing entry inputs (492 ps). Clocks: port-register skew 79.8 ps at SS
against 44.4 ps (129 of 1,202 port registers over, the decoder west
registers among them), and clock-pin slew 103.7 ps at TT against 60 ps on
17 pins (a landing buffer's credit register). The static IR drop passes on
the grid with the slots' own M7 straps (commit a4fe5cd).

The RTL check failed on one output, ``rgba1_tid[2]``. The merge's output
slices register TID with every beat, and its bit 2 is 1 on every beat of
``rgba1`` (slots 4 to 7). The registers have no reset, and synthesis ties
them to that 1; from matching start states the RTL's registers start free,
so the check saw the output differ, and ten registers (request states,
scoreboard events) were left undecided behind it. Record r22's sign-off
predates the slices (commit c78a7cc). The four registers are now listed
under ``[[retimed]]`` in the top's configuration, with that reason, and
``signoff run signoff/gce_top.toml --only rtl`` on the same database::

    PASS  rtl          7 of 7 items passed, 575 s
      note: not a full proof: 11 of 47105 compare points rest on 20000
      random cycles (rgba1_tid[2], g_request[0].u_request.state[1], ...)

Project checks on run S
-----------------------

Run on the checkout of the sign-off, with its run and record r38's slot
run:

- ``make scan-shift-top SCAN_STAGE=final`` (Verilator, 275 s): 10 chains,
  81,705 flops, every chain shifts its length (``SCAN SHIFT PASS``).
- ``make own-flat-timing`` (both levels' final netlists and sign-off
  parasitics, one session a mode and corner):

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup (ps)
       - Hold (ps)
       - Worst path across a slot's boundary (ps)
     * - func SS
       - -201.0 (TNS -5,412.9)
       - +4.4
       - setup -57.4, a landing entry's read index into slot 5's loader
         (``u_slot5/u_loader.head_data[2]``)
     * - func TT
       - -18.4
       - +5.6
       - hold +5.6
     * - func FF
       - +84.2
       - -10.5 (TNS -219.4)
       - hold -8.4, slot 5's seam output into slot 6's seam store
     * - shift SS
       - +1,185.1
       - +4.4
       - hold +4.4
     * - shift FF
       - +1,448.2
       - -10.5
       - hold -8.4, as in func
     * - shift TT
       - +1,353.6
       - +5.6
       - hold +5.6

  Setup at SS and the hold miss of the AHB reset input equal sign-off's.
  Flat timing adds what the slot's views hide: slot-boundary setup misses
  at SS on slots 2 to 7 (-4.6 to -57.4 ps) and a slot-to-slot hold miss at FF
  (-8.4 ps) through the seam wires between neighbouring slots.
- ``scripts/slvt_share.tcl``: SLVT 11.23% of the top's 86,118 cells (9,673),
  6.01% of the slot's; both under 32%.
- ``scripts/utilization.tcl``: the slot starts at 55.3% and ends at 63.4%;
  the top is 77.1% full with its slots.
- ``scripts/channels.tcl``: all six channels 6.912 um.
- ``make own-clock-slew``: every clock-network pin of both levels against
  the clock-path limits that the constraints set; the top's constraints set
  none, so its check passes by that measure alone, with the worst pin a
  fabric-clock leaf buffer's input (166.9 ps at TT, 174.2 ps at SS). The
  specification's 60 ps at the registers' clock pins is sign-off's
  ``clocks`` item, which the top misses (103.7 ps). The slot reads at most
  91.7 ps at SS, 84.3 ps at TT, on its tree's buffers.

The own checks that read databases were run by their scripts with the
recipes' settings, not through make, so that no stage key of the checkout
could start a rebuild of the routed top.

Run G: the leaf balance's steps above the clock gates
-----------------------------------------------------

The gate ``_100013_`` is clocked at 488 ps and its 23 registers at 716 ps
(global-route estimate, SS). Between them lie the gate's own subtree
(BUFx24 buffers, about 70 ps) and six step buffers (BUFx2, about 20 ps
each) that the leaf balance of the tree stage (``clkstep_*``) and of the
global-route stage (``clkroutedstep_*``) put ahead of each early leaf's
driver. Under a clock gate that driver is a buffer of the gate's subtree,
so the steps delay the gate's registers but not the gate, and the gate's
enable, launched by a register on the balanced clock, loses their delay.
Record r37 took the gate's early clock as a property of its place in the
tree; this is its larger part.

A probe on run S's global-route database, on the placement estimate: with
the steps that every branch of a gate has moved ahead of the gate's clock
pin (157 gates, 1,592 steps taken from their branches, 326 put ahead), the
gate ``_100013_`` is clocked at 714 ps in place of 600 ps and its enable
slack goes from -110.1 to -11.4 ps; the gate enables' TNS halves (-1.52 to
-0.73 ns); setup elsewhere and hold at SS and FF do not change.

Run G puts that move into the flow (``flow/gce_top/gate_steps.tcl``, called
after the tree stage's balance and after the global-route stage's), on the
same netlist, floorplan and placement as run S:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own, SS)
     - Run S: WNS / TNS / hold (ps)
     - Run G: WNS / TNS / hold (ps)
   * - clock tree
     - -125.4 / -3,444 / -245.6
     - -70.0 / -2,778 / -245.0 (79 gates, 688 steps moved to 121)
   * - first global route
     - -246.0 / -78,034 / -221.6
     - -290.8 / -104,442 / -227.9
   * - balanced (run G: and steps moved)
     - -255.5 / -75,226 / -221.7
     - -254.1 / -87,151 / -227.9 (95 gates, 538 steps moved to 137)
   * - after setup repair
     - -240.0 / -17,753
     - -119.9 / -20,586
   * - end of the stage
     - -240.4 / -14,663 / -9.2
     - -126.9 / -23,694 / -20.5

At the end of the stage run G's worst endpoints are the same slice's gates
(-126.9 ps), ``u_map.tile_x`` (-120.2 ps), a landing entry (-114.0 ps) and the
merge's output-slice gates (-112.1 ps). Its first global route differs from
run S's (the worst there is the scoreboard's row entries, -290.8 ps), since
the tree's cells differ; run S's first call had the landing entries at
-246.0 ps. TNS at the end is 9 ns worse, spread over more endpoints.

Run G went on by make through detailed route, the setup ECO, the final
stage and GDS. Detailed route: violations 41,118, 7,318, 5,848, 256, 22, 5,
4, 4, 0 in 1 h 30 min on 6 threads. The ECO on sign-off's own parasitics of
the routed database: -145.8 ps (TNS -56,047 ps) before, 5,602 cells to SLVT,
-111.9 ps (TNS -2,651 ps); after the hold sessions (171 cells back to RVT at
FF, 239 swaps taken back at FF) at SS -111.9 ps, TNS -2,732 ps, hold -4.3
ps; at FF hold -11.9 ps; SLVT 12.3% of 83,397 cells. The worst endpoints are
still slot 0's pixel-slice gates (-111.9 to -97.6 ps): their enable runs from
the slice to the merge and back in one cycle (design review row F2), and the
gate's own subtree stays between its clock and its registers.

``signoff run signoff/gce_top.toml --only slack,clocks,electrical -j 6``
on run G's layout, in its own output folder (the slack and electrical
groups, and the clocks group):

- setup at SS -111.9 ps over 90 endpoints (TNS -2.63 ns), the worst slot 0's
  pixel-slice gates; a port budget at SS: ``dec0_tready`` -34.5 ps from
  ``u_cfg.started`` (4 outputs, -102.3 ps in all);
- hold at FF -17.9 ps over 22 endpoints (TNS -118.9 ps), at SS -4.3 ps and at TT -9.8 ps, the worst a scan hop from a request's
  image register into ``u_map.tuser[4]``;
- slew: 16 pins over 320 ps at SS (worst 405 ps), 5 at TT and FF (run S: 31
  at SS);
- clocks: port-register skew 76.1 ps at SS (398 of 1,202 port registers
  over 44.4 ps), 65.5 ps at TT, 62.3 ps at FF; clock-pin slew 96.16 ps at TT
  on 29 pins, the worst the clock pin of
  ``u_gather.g_pack[4].u_slot_slice.out_valid`` (run S: 79.8 ps and 103.7 ps
  on 17 pins).

Run G's layout has not had a full sign-off run; it is the flow of commit
f4d4f48, and the next full run of ``make signoff`` builds it.

What is open
------------

- Setup at SS (-201.0 ps on run S at sign-off; -111.9 ps on run G, the
  flow's own figure on sign-off's parasitics). Run G's change is in the flow
  from commit f4d4f48; its full sign-off is the next. The classes
  that remain once the gates gain their steps are row F1's (landing entries,
  merge slices across the spine, the decoder's west registers from their
  input ports) and row F2's remainder (an enable that crosses the spine in
  one cycle still has the gate's own subtree, about 70 ps, against it).
- Hold at FF on the AHB reset input (-10.5 ps), slew on crossbar selects and
  landing inputs, port-register skew and clock-pin slew, as listed above.
- Flat timing's slot-boundary misses (setup -57.4 ps at SS into slot 5's
  loader, hold -8.4 ps at FF between slots 5 and 6), which the slot's views
  hide; the slot's port budgets and its views are to be taken again from
  this top (README, What is open).
- The die-area goal (pending, record r38).
