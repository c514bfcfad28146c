Run G routed again and signed off
=================================

Record r39 built run G (the flow of commit f4d4f48, which moves the leaf
balance's step buffers from below each clock gate to ahead of its clock
pin) to GDS and ran sign-off's slack, clocks and electrical groups on it,
but no full sign-off. Record r40 rebuilt both levels from an empty build
folder on a new machine and took the top to the end of its global-route
stage, repeating run G to the figure. This record takes that database
through detailed route, the ECO, the final stage and GDS, runs the full
sign-off on it, and the project's own checks. RTL: commit 846536a's, which
is 0361f44's for both levels (the commits since change only documents and
the testbench); the slot is record r40's, signed off there. Figures are
sign-off's unless a line names the flow.

Detailed route to GDS
---------------------

``make flow-gds-gce_top FLOW_THREADS=6`` from the global-route stage of
record r40, started 03:47 and done at 05:41 (UTC):

- Detailed route: violations 41,118, 7,318, 5,848, 256, 22, 5, 4, 4, 0 in
  1 h 36 min on 6 threads, the sequence of run G in record r39.
- ECO by threshold voltage on sign-off's parasitics of the routed database:
  -145.8 ps (TNS -56,047 ps) before, 5,602 cells to SLVT, 239 taken back at
  FF and 171 cells to RVT for hold at FF; at SS after the ECO -111.9 ps (TNS
  -2,732 ps), hold -4.3 ps; at FF hold -11.9 ps. Every line of the ECO's
  logs equals run G's.
- Final stage: 83,397 cells, SLVT 12.3%, setup -111.9 ps at SS.

The layout picture is ``runs/pictures/gce_top_final_r42.png``
(``scripts/gds_picture.py`` on the final GDS).

Sign-off
--------

``signoff run signoff/gce_top.toml -j 7 --record``, in its own output
folder, 1 h 12 min (the DRC check ended at 4,297 s)::

    SIGNOFF OPEN gce_top (not signed off): 25 passed; open: slack, clocks,
    electrical, goals; not applicable: frozen, antenna, rebuilt, faults,
    record

Passed among the 25: lock, bench 16 of 16, coverage (lines 99.605%,
branches 97.409%), mutants (29 of 30, control 20 of 20), gate-level
simulation 24 of 24 (the synthesis and final netlists, each bench run from
four start states), equivalence with the synthesis netlist, the RTL check
(11 of 47,105 compare points rest on 20,000 random cycles, as in record
r39), LVS (traced to the cells' pins; the kit has no LVS deck), routing (0
opens, shorts and rule violations), DRC (no violation in the deck's 436
sampled windows of 2,176; 241,327 markers of 17 rules that stock blocks
break too are not judged), the levels check against the slot's run, power
405.2 mW at TT (each slot counted with its own run's 44.69 mW; estimate,
typical-only SRAM views), and static IR drop 1.170% on VDD and 1.051% on
VSS (estimate, typical-only SRAM views), under the top's 2%. ``--record``
wrote the run's 15 figures to ``runs/signoff.csv`` (setup -0.11194 ns, hold
-0.017855 ns, 12,712.6 um2 of standard cells, 1,419,610 um of wire).

The open items, against run S of record r39:

.. list-table::
   :header-rows: 1

   * - Item
     - Run S (record r39)
     - Run G (this record)
   * - Setup at SS
     - -201.0 ps, 123 endpoints, TNS -4.891 ns
     - -111.9 ps, 90 endpoints, TNS -2.63 ns
   * - Setup at TT
     - -18.4 ps on one endpoint
     - +96.0 ps, passes
   * - Output budget at SS
     - met
     - ``dec0_tready`` from ``u_cfg.started``, -34.5 ps, 4 outputs (TNS
       -102.3 ps)
   * - Hold at FF
     - -10.5 ps, 18 endpoints, the AHB reset input
     - -17.9 ps, 22 endpoints (TNS -118.9 ps), a scan hop from
       ``g_request[1].u_request.req_image[1]`` into ``u_map.tuser[4]``'s scan
       input; -9.8 ps at TT (3), -4.3 ps at SS (1), the same hop
   * - Slew over 320 ps
     - 31 pins at SS (worst 553 ps)
     - 16 pins at SS (worst 405 ps, ``_100440_/Y``), 5 at TT and FF
   * - Port-register skew, core clock
     - 79.8 ps at SS
     - 76.1 ps at SS (398 of 1,202 over 44.4 ps, the worst
       ``g_decoder[1].west_data[101]``), 65.5 ps at TT, 62.3 ps at FF
   * - Clock-pin slew at TT
     - 103.7 ps on 17 pins
     - 96.2 ps on 29 pins, the worst the clock pin of
       ``u_gather.g_pack[4].u_slot_slice.out_valid``
   * - Die area
     - 215,439 um2 against 209,915 um2
     - the same

The hold miss is on a scan hop (``SI``), which func mode times as well,
since sign-off leaves the scan enable free in both modes. The figures of
the slack, clocks and electrical groups equal those of the partial run on
run G's first build (record r39).

Setup classes at SS
~~~~~~~~~~~~~~~~~~~

A session of the flow's own (``read_db`` of the final stage, the top's
func constraints and sign-off's SS extraction of the routed database, the
ECO's input) listed the failing endpoints by class, worst first:

- slot 0's pixel-slice clock gates ``_100014_``, ``_100013_`` and their
  copies, from that slice's ``out_valid`` through the merge's pick and back
  (design review row F2): -111.9 ps;
- the landing entries of slot 4 (``u_xbar.g_land[4].u_land.entry_data``)
  and of slot 3: -69.9 and -40.5 ps (row F1);
- the decoder west registers from their input ports
  (``g_decoder[1].west_data``, ``first_beat``): -69.9 and -27.8 ps;
- four more clock-gate enables (``_100068_`` -52.8 ps, ``_100089_``
  -37.3 ps, ``_099967_``, ``_100075_``);
- the core reset input into its synchroniser (-24.4 ps) and one merge
  output slice (-15.7 ps).

Project checks on run G
-----------------------

Run through make on the checkout of this record, whose stage keys equal the
routed build, with ``OWN_TOP_RUN`` set to this sign-off's folder:

- ``make scan-shift-top SCAN_STAGE=final SCAN_JOBS=2`` (Verilator, 256 s):
  10 chains, 81,705 flops, every chain shifts its length (``SCAN SHIFT
  PASS``).
- ``make own-slvt``: SLVT 12.33% of the top's 83,397 cells (10,287), 6.01%
  of the slot's; both under 32%.
- ``make own-utilization``: the slot starts at 55.3% and ends at 63.4%; the
  top is 77.0% full with its slots.
- ``make own-channels``: all six channels 6.912 um.
- ``make own-flat-timing``: (both levels' final netlists and this sign-off's
  and the slot run's parasitics, one session a mode and corner; ``FLAT
  TIMING ... FAIL`` in all six):

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup (ps)
       - Hold (ps)
       - Worst path across a slot's boundary (ps)
     * - func SS
       - -111.9 (TNS -5,846.6)
       - -4.3
       - setup -49.8, a landing entry's read index into slot 4's loader
         (``u_slot4/u_loader.head_data[42]``); slots 2 and 7 at -4.5 and
         -5.1 ps
     * - func TT
       - +96.0
       - -9.8 (TNS -22.5)
       - hold +18.6
     * - func FF
       - +147.0
       - -17.9 (TNS -584.7)
       - hold -17.8, a landing buffer's ``blk_tuser`` into slot 4's loader
         skid; slots 0 to 4 from -0.7 to -17.8 ps
     * - shift SS
       - +1,085.8
       - -4.3
       - hold +29.8
     * - shift TT
       - +1,275.6
       - -9.8
       - hold +18.6
     * - shift FF
       - +1,380.1
       - -17.9 (TNS -584.7)
       - hold -17.8, as in func

  Setup at SS and hold at each corner equal sign-off's worst. Flat timing
  adds what the slot's views hide: slot-boundary setup misses at SS into
  slots 2, 4 and 7, and boundary hold misses at FF into slots 0 to 4, from
  the landing buffers into the slots' loaders; the top's own TNS at FF
  grows from sign-off's -118.9 ps to -584.7 ps with them (run S: -57.4 ps
  setup into slot 5, -8.4 ps hold between slots 5 and 6).
- ``make own-clock-slew``: every clock-network pin of both levels against the
  clock-path limits that the constraints set (``CLOCK SLEW ... PASS`` in
  all twelve sessions). The top's constraints set none, so its check passes
  by that measure alone; the worst pin is a clock repeater's input
  (``clkrepeat_3929527/A``, 221.8 ps at SS, 217.1 ps at TT; run S: 174.2 ps
  on a leaf buffer). The specification's 60 ps at the registers' clock pins
  is sign-off's ``clocks`` item, which the top misses (96.2 ps). The slot
  reads at most 91.7 ps at SS, 84.3 ps at TT, on its tree's buffers.

What is open
------------

- Setup at SS (-111.9 ps), the output budget of ``decN_tready``, hold at
  FF on a scan hop (-17.9 ps), 16 slew pins, port-register skew and
  clock-pin slew, as in the table; and the die-area goal. The pending rows
  give this run's figures.
- The classes that remain are those of design review rows F1 and F2; the
  slot-boundary setup paths that flat timing shows are to be taken into the
  slot's port budgets at its next rebuild.
