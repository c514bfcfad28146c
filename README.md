# Beverley-GCE

Beverley-GCE is the HEIF/AVIF grid composition engine of a cloud transcoding
accelerator, a hard macro in ASAP7 at 1.125 GHz. Four decoder cores deliver
64x32-pixel blocks of 8-bit 4:2:0 luma, chroma and alpha. The engine places
each block in a rotated, mirrored and cropped canvas, upsamples chroma across
block and tile seams, converts YUV to RGB with a programmable 3x3 matrix,
blends alpha over a background colour and sends RGBA8888 on two 256-bit
AXI4-Stream outputs. It is one top level, `gce_top`, with eight copies of the
partition `gce_slot` (six SRAMs each, 48 in all), and AHB-Lite registers on a
400 MHz fabric clock.

![routed top, record r42 (run G)](runs/pictures/gce_top_final_r42.png)

The design is not signed off. Commits 6899c8a and cb76272 change the top's
RTL after freeze for four failing runs of the top testbench (record r38):
decoders name an image by a 4-bit number, so `decN_tuser` is 21 bits, a
block outside the canvas no longer opens an image, and an image opens only
once no slot holds a block of the image four numbers before it. The slot's
RTL and netlist are unchanged. Both levels were rebuilt from an empty build
folder on that RTL (records r38 and r39). The slot `gce_slot` is signed off
on the rebuild: SIGNOFF PASS, 29 checks, every figure equal to record r20's
(setup +5.2 ps and hold +1.2 ps at SS), and again from an empty build
folder on a new machine (record r40, SIGNOFF PASS, the same figures), where
the top's stages up to the end of its global route repeated run G's to the
figure; record r44 repeated both on another new machine, and record r45 the slot on a third. The top's layout of record is run G (RTL of 846536a, which is
0361f44's, flow of f4d4f48; record r42), the last top layout that finished:
`make flow-gds-gce_top` at commit 467e76e builds it. Its sign-off ends SIGNOFF OPEN: 25 checks
pass, lock, DRC, LVS, routing, RTL and equivalence, gate-level simulation,
mutants and the IR drop (1.170%) among them, and the open items are all
listed in signoff/pending. It misses setup by 111.9 ps at SS (90
endpoints), the `decN_tready` output budget by 34.5 ps, hold by 17.9 ps at
FF (22 endpoints, a scan hop), and its slew, port-skew and clock-pin slew
limits, and the die-area goal; its port registers lie up to 76.1 ps from
the clock's mean arrival at SS against 44.4 ps. For that miss the top's flow
has a clock ECO stage, 7_clock, between its detailed route and its
threshold-voltage ECO (since commit b43679d), and its tree stage splits
late port registers into leaves of at most 24 registers (record r46); no
top layout has yet been built through either, and `make signoff` has not
been run to its end since the stage came in (see section What is open). `runs/signoff.csv`, with which
sign-off's record check compares a run, holds run G's figures for the top
and record r20's for the slot. Flat timing of both levels (`make
own-flat-timing`) reads setup -111.9 ps at SS and hold -17.9 ps at FF, and
shows slot-boundary misses that the slot's views hide (-49.8 ps setup at SS into slot 4's
loader, -17.8 ps hold at FF from a landing buffer into it). The
earlier layout of record r39 (run S, the flow of daab7a0) signed off at
-201.0 ps. Release 1.0 has not been cut.

The worst class, clock-gate enables, had the leaf balance's step buffers
below each gate, so that the gate was clocked up to 228 ps before its
registers. Since commit f4d4f48 the flow moves them ahead of the gate's
clock pin; on the same placement that took the end of the global-route
stage from -240.4 ps to -126.9 ps (run G of record r39), and run G's
sign-off from -201.0 ps to -111.9 ps (record r42). Records r23 to r37 traced the misses of record r22
to their causes and changed the RTL, the floorplan and the flow for them;
the classes that remain cross the spine in one cycle (*Beverley-GCE design
review*, rows F1 and F2). See section What is open.

RTL freeze: commit 303edc9 (2026-12-25). The outline at the freeze, which
is the specification's die-area goal, is 639.36 x 328.32 um (209,915 um2,
spine 51.84 um). The top as built is 639.36 x 336.96 um (215,439 um2) and
misses that goal by 5,524 um2, a miss listed in signoff/pending. It holds four slot columns of 146.88 um with
6.912 um channels and 15.552 um strips, two slot rows of 129.6 um with a
69.12 um spine and an 8.64 um north margin, the south row on the die's south
edge. The spine grew two steps from 51.84 um by the rule of *Beverley-GCE
specification*, section Spine, each after the global route of the top
overflowed in it: to 60.48 um with the die 8.64 um taller (records r10 and
r11, commit 6346819), then to 69.12 um inside that die from its south
margin, which held nothing (records r34 and r36). At that outline the slot
starts at 55.3% utilization and ends at 63.4% after routing (r14), and the top
is 75.8% full at placement with its eight slots (r38) and 77.0% routed (r42). After freeze an RTL
change needs a reason from a report, a review or a failing test. Since the
freeze two RTL changes have landed, neither with a change of function, both for
the sign-off RTL check's report: commit ce15c54 packs two register arrays of
the slot (record r12), and commit a48ab4d packs the top's register arrays
(scoreboard, crossbar selects, synchroniser stages) and keeps its three state
machines binary, after the check paired 2,238 of the top's registers wrongly
(record r16); on a floorplanned top of that RTL the check passes. Three
changes of the top's microarchitecture followed, each for a path that a run
showed too long, and each reviewed (*Beverley-GCE design review*, rows C1 to
C6): block flow control by credits with a landing buffer beside each slot
(42b33ee, record r22's -161.7 ps), the decoder input registers loaded
whenever `tready` is high (6a04d09, record r23's -93.9 ps), and a registered
slice beside each slot's pixel output (c78a7cc, record r23's congestion). Commit
8d09f86 gives the port enable a copy for each edge and loads the packers'
entries whenever the packer is ready, for two paths of record r29's run H
after the tree (a register driving ports on both edges; a slot's pixel-slice
valid into the packers' clock-gate enables, -30.7 ps). Commit 6899c8a
mends two faults that legal traffic showed, for three runs of the top
testbench that fail without it (record r38): decoders name an image by a
4-bit number, so `decN_tuser` is 21 bits, and a block outside the canvas no
longer opens an image. The slot's RTL and netlist are unchanged. No ECO
script or patch of an earlier layout is kept; the flow's own ECO stages run
on every rebuild.

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput, workload | at least 12 pixels per cycle | 12.528 (12.474 before the credit flow control) | `make bench`, `test=workload`, and the sign-off bench of 85cec11 | c78a7cc |
| Slot setup at SS, 5% OCV, extracted | slack at least 0 | +5.2 ps (TT +103.5, FF +153.1) | r20, sign-off; the same in r38 | ce15c54, flow 45c04e6; ee90e97, flow daab7a0 |
| Slot hold, SS, TT and FF, both modes | slack at least 0 | +1.2 ps at SS (TT +9.7, FF +5.2) | r20, sign-off; the same in r38 | ce15c54, flow 45c04e6; ee90e97, flow daab7a0 |
| Slot port registers near the mean arrival | within 5% of the period | port skew 36.7 ps, passes | r20, sign-off | ce15c54, flow 45c04e6 |
| Top setup at SS | slack at least 0 | -111.9 ps over 90 endpoints (TNS -2.63 ns) at sign-off after the threshold-voltage ECO (5,602 cells to SLVT, 5,363 kept, TNS -56.0 to -2.7 ns on the flow's session): slot 0's pixel-slice clock gates (-111.9 ps), landing entries of slots 4 and 3 (-69.9 ps), decoder west registers from their input ports (-69.9 ps), four other gate enables (-52.8 ps); TT +96.0 ps, FF +185.2 ps; output budget `dec0_tready` to `dec3_tready` -34.5 ps at SS; run S (r39): -201.0 ps | r42 run G, sign-off | 846536a (RTL of 0361f44), flow f4d4f48 |
| Top hold at FF | slack at least 0 | -17.9 ps over 22 endpoints (TNS -118.9 ps), the worst a scan hop from `g_request[1].u_request.req_image[1]` into `u_map.tuser[4]`'s scan input; TT -9.8 ps (3), SS -4.3 ps (1); run S (r39): -10.5 ps | r42 run G, sign-off | 846536a, flow f4d4f48 |
| Top port registers near the mean arrival, `core_clk` | within 5% of the period (44.4 ps) at every corner | 76.1 ps at SS, 398 of 1,202 port registers over, the worst `g_decoder[1].west_data[101]`; 65.5 ps at TT, 62.3 ps at FF; run S (r39): 79.8 ps at SS; the miss listed before the image-number repairs, r22: 62.4 ps at SS (18 of 1,193 over) | r42 run G, sign-off | 846536a, flow f4d4f48 |
| Top placed slack (project aim) | no worse than -45 ps | -48.9 ps at placement (r38); at the end of the global-route stage -240.4 ps (TNS -14,663 ps, hold -9.2 ps; r39 run S) and -126.9 ps with the clock gates' steps ahead of their clock pins (TNS -23,694 ps, hold -20.5 ps; r39 run G, same placement); r36 run V2: -141.9 ps; run H1 (r43, not adopted): -94.6 ps at the end of the global-route stage | r38, r39, r43 | cb76272; flow daab7a0 (S) and f4d4f48 (G) |
| Slot starting utilization | 56% | 55.3% at floorplan, 63.4% routed | r06, r20 (own script) | ce15c54 |
| Die area of the top | at most 209,915 um2 (the outline at the RTL freeze) | 215,439 um2 (639.36 x 336.96 um), missed; the spine grew after the freeze (pending) | r11, r36, floorplan | 6346819, fe310e7 |
| Channels between slots | at most 8 um | 6.912 um, all six | r42 run G, `make own-channels` on the routed top | 846536a |
| SLVT share, slot | at most 32% of cells | 6.01% routed | r20, `scripts/slvt_share.tcl` | ce15c54 |
| SLVT share, top | at most 32% of cells | 12.33% routed, after the ECO (10,287 of 83,397) | r42 run G, `make own-slvt` | 846536a, flow f4d4f48 |
| Spine congestion (review R10) | M4 and M6 under 70% | passes at the 69.12 um spine: M4 66.9%, M6 60.0% at the worst cuts of the placed top's trial route on cb76272 (r38); M4 67.4%, M6 59.8%, total overflow 180 on 8d09f86 (r36 run V1); the flow's global route overflows by 347 at its first call and leaves no marker after its incremental route (r36 run V1); at 60.48 um M4 73.3% (r31 run T) and a global-route overflow of 2,544 to 2,767 (r31 to r34) | r36, `make flow-congestion-gce_top` and the global-route stage | 8d09f86, flow of r36 |
| Slot cells, synthesis | 44,000 (plan's estimate 26,000 corrected at first synthesis), at most 88,000 | 42,017 cells with buffers | r20, sign-off size | ce15c54 |
| Top's own cells, synthesis | 45,000 (plan's estimate 15,000 corrected at first synthesis), at most 90,000 | 60,578 cells with buffers, 14,735 flops (60,389 at 8d09f86, 48,644 at 303edc9) | r38, synthesis | cb76272 |
| Static IR drop, slot | at most 1.0% (of the 3% per rail) | 0.680% on the worse rail (estimate: typical-only SRAM views) | r20, sign-off | ce15c54, flow 45c04e6 |
| Static IR drop, top | at most 2.0% | 1.170% on VDD (8.19 mV), 1.051% on VSS at sign-off, passes (estimate: typical-only SRAM views); record r22 on the old grid: VDD 2.55%, VSS 2.41% | r42 run G, sign-off | 846536a; grid a4fe5cd |
| Port budgets and flat timing, eight contexts | met | func: setup -111.9 ps at SS (TNS -5,846.6 ps), +96.0 ps at TT, +147.0 ps at FF; hold -17.9 ps at FF (TNS -584.7 ps), -9.8 ps at TT, -4.3 ps at SS; across the slots' boundaries setup -49.8 ps at SS (a landing entry's read index into slot 4's loader; slots 2 and 7 about -5 ps) and hold -17.8 ps at FF (a landing buffer's `blk_tuser` into slot 4's loader; slots 0 to 4); shift: setup passes, hold as in func; run S (r39): setup -201.0 ps, boundary -57.4 ps | r42 run G, `make own-flat-timing` | 846536a, flow f4d4f48 |
| Clock-pin slew | at most 60 ps at TT (sign-off) | slot 52.02 ps, passes (r20, r38); top 96.16 ps on 29 pins, the worst a pixel slice's valid register (r42 run G; r39 run S: 103.72 ps on 17 pins) | r20, r38, r42, sign-off | ce15c54 and ee90e97 (slot), 846536a (top) |
| Bench mutants (all / control) | 85% / 70% | top 96.7% / 100% (29 of 30 caught; the survivor, a seam-store skid bit, is not reachable from the ports); slot 96.7% / 80% (the survivor, a loader seam-sample bit, needs a geometry that the interface leaves unspecified) | r40 and r41 (top, bench of e1b760f), sign-off `--only mutants` on each level | 0361f44 RTL, bench of r40 and r41 |
| Coverage, lines and branches | 90% | 99.6% / 97.4% | r41, sign-off `--only bench,coverage,mutants` | 0361f44 RTL, bench of e1b760f |
| Scan shift through every chain | every chain shifts | slot routed: 2 chains, 8,373 flops pass (r20, Icarus); top routed: 10 chains, 81,705 flops pass (r42 run G, Verilator, 256 s, slot of r40) | `make scan-shift-slot`, `make scan-shift-top SCAN_STAGE=final` | ce15c54, 846536a |
| Four-state reset simulation | no unknown control output | passes (every control output known from 6,216 ps); it could not run from 303edc9 until the bitwise multiplexers were mapped | `make fourstate` | c78a7cc |

Figures of paths that touch the SRAMs, and the SRAMs' share of power, rest on
the SRAMs' typical-only views and are estimates.

The scoreboard compares all four bits of the image number; cut by hand to
its low two bits, each compare fails a bench run: the open contexts'
compare `alias_rows` and `alias_tiles`, the compare with the next number to
open `open_order`, and the tile-edge rendezvous `edge_alias`, in which a
decoder that skipped images 1 to 3 offers image 4's block beside image 0's
waiting edge block (records r38 and r41).

## What is open

- The top (record r42, run G) misses setup at SS by 111.9 ps, the
  `decN_tready` output budget by 34.5 ps, hold at FF by 17.9 ps on a scan
  hop, and its slew, port-skew and clock-pin slew limits (pending rows
  `gce_top:slack`, `gce_top:electrical`, `gce_top:clocks`); flat timing
  fails as listed in the targets. The clock gates take the leaf balance's
  steps ahead of their clock pins since commit f4d4f48 (run S of record
  r39, before it: -201.0 ps). The classes that remain cross the spine in
  one cycle and move with the placement from run to run: slot 0's
  pixel-slice gates from the merge's pick, whose gate's own subtree still
  stands against them (-111.9 ps, design review row F2), the landing entries
  of slots 4 and 3 (-69.9 ps, row F1), the decoders' west registers from
  their input ports (-69.9 ps) and four other gate enables (-52.8 ps).
  Open, in order: row F1's register stage where a path crosses more than
  one column, clock-gate enables from a register within one hop, scan
  stitching by clock branch, and hold cells on the short path's own
  branch. Not adopted: the scoreboard's band (record r30), two
  crossbar-select changes and the centre band (record r31), a placement
  density of 0.45 (record r32), the spine's stages of record r35 (on both
  spines), and record r37's two changes, pending row F1. Those two changes
  on the current flow (run H1, record r43, not routed) end the global-route
  stage at -94.6 ps against run G's -126.9 ps with no pixel-slice gate
  left, but its hold repair stops after 23 buffers at -86.3 ps on scan
  hops; they are not adopted until that stop is traced.
- The top's `core_clk` port registers (record r42, run G) lie up to 76.1
  ps from the clock's mean arrival at SS (398 of 1,202 over 44.4 ps), worse
  than the 62.4 ps listed before the image-number repairs (record r22); pending
  row `gce_top:clocks`. On run G one port leaf buffer of the tree stage
  drives a decoder's 129 west registers, +67 to +76 ps; two other decoders'
  west registers lie 45 to 62 ps early behind their clock gates; three
  single registers lie 50 to 61 ps late on long leaf wires (sign-off's
  arrivals, record r44). The tree stage now splits late port registers into
  leaves of at most 24 (`split_sinks` in flow/gce_top/stage_cts.tcl). On
  one placement, built on the slot's views from its detailed route (record
  r46), decoder 1's 129 then hang on eight leaves, and the group's worst
  register moves from +202.5 to +195.0 ps at the tree stage on placement
  estimates and the latest sink of `core_clk` from 812.4 to 775.5 ps at the
  first global route; the rest of the group's lateness lies above the
  leaf, on the path to its clock gate. On those views the top's
  global-route stage stops with GRT-0267 in the incremental route after the
  gate steps are lifted, with the split and without it, so no top database
  past the tree stage exists for the split; on the slot's final views run
  G's global-route stage passed that step (records r40 and r44). The clock
  ECO stage 7_clock (flow/gce_top/eco_clock.tcl, two rounds, each on
  sign-off's parasitics of the database before it) is to mend what stays
  outside the window on the routed top. On the slot's routed database both
  rounds of the stage, with nothing to move, wrote their databases (record
  r46); a round that moves anything routes the whole level again from the
  guides, and no such round has yet written a database. No top layout has
  been built through either change. `make flow-gds-gce_top` at commit
  467e76e builds run G. `make signoff` from a clean checkout has not been run
  to its end at any commit since 7_clock came in (b43679d), so where it
  stops, if anywhere, is not known; end to end it takes more than one
  8-hour session on this machine (below).
- The RTL check's pass on the top rests on random runs for 11 of 47,105
  compare points (`rgba1_tid[2]`, whose always-1 registers synthesis
  replaces by a constant and which the configuration lists under
  `[[retimed]]`, and what lies behind it; records r39 and r42).
- The slot's constraints still load every output with 5 fF and drive every
  input with a BUFx4. Record r27 measured the top's loads and transitions by
  interface on record r22, but with the slot views that lacked wires, so the
  budgets by interface are to be taken again on the rebuilt top; the slot's
  constraints then follow them at its next rebuild, which the top follows.
- The func-mode `scan_out` ports leave the slots late: at placement in record
  r23 (run B) the outer south-row slots missed their 400 ps budget by 70 to
  89 ps, once the slot's views carried their wires (record r22's sign-off,
  on the views without wires, had them at +43 ps). The scan pins now stand
  over each slot's column (c78a7cc); the chain's last register inside the
  slot is the other half and needs a slot rebuild.
- The slot's hold ECO re-routes the whole slot (1 h 23 min on 8 threads,
  record r20). Routing only the cut nets on the routed wires, with the
  scan-enable vias that stopped r20's attempts screened first, took 42 min
  for the router's first pass alone on 4 threads and was not adopted (record
  r28). From an empty build folder the slot takes 2 h 47 min to GDS and its
  views on 8 threads, and the top 2 h 0 min from there to the end of its
  global-route stage on 6 threads (record r40; 3 h 14 min and 2 h 8 min in
  record r44; the slot 4 h 41 min in record r45, and 2 h 19 min to the end
  of its detailed route on 13 threads in record r46); with the top's detailed
  route (1 h 36 min on 6 threads, record r42), a route of the whole top
  again in each clock ECO round that moves anything, the threshold-voltage
  ECO, final stage and both sign-off runs, `make signoff`
  from a clean build takes over 8 hours, and has not been measured in one
  run.
- The flow's tree and global-route stages load the slow and fast corners in
  one session; seven RVT cells' fast-corner arcs are then wrong (STA-1111),
  and the global-route estimate is 15 to 30 ps pessimistic on the spine's
  long wires and 43 ps optimistic on a fabric-clock leaf (record r24). The
  top's final stage now equals sign-off on the routed top (4cc077c); the
  slot's final stage and its ECO still time without reading their
  extraction back, which waits for the next slot rebuild.
- The DISCARD state's wait for a pending snapshot, which holds a block
  outside the canvas, is not covered by the bench; it needs decoders running
  while COMMIT_PENDING is 1, which the interface forbids.
- One bench mutant survives, a bit of the seam store's skid register stuck
  at 0; the skid only fills when a header arrives at a full store, which the
  store's credits never allow, so no test at the ports can see it. In the
  slot's draw one survives, bit 119 of the loader's seam sample: it matters
  only for a block 30 or 62 pixels wide whose seam comes from its far
  column, which no configuration that the interface specifies gives (record
  r40).
- The tree stage copies clock gates whose registers spread past a leaf (360
  copies of 85 gates in record r23); sign-off's equivalence and RTL checks
  have not yet read a netlist with copies.
- An output row of the canvas holds at most four tiles, and tiles side by side
  in one output row must come from different decoders (see *Beverley-GCE
  interface*, section Delivery order).

## Using the repository

The required tools are the installed `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also
needs rumur (Debian package).

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff run ... --only lock,design,bench,coverage,mutants` on the top, `--only lock,design,bench` on the slot, the top's unit bench, the slot flow through global placement with its floorplan check and the check's bad-input run, and `signoff run --early` on both levels |
| `make bench` | the top testbench's twelve runs on Verilator |
| `make unit-top` | the unit bench of the top's control on stub slots (release loop within four cycles, credits, snapshots, faults), eleven cases; part of `make test` |
| `make model` | the Murphi models of the seam link and the scoreboard pipeline |
| `make flow` | both levels through placement, floorplan checks, spine congestion and pictures |
| `make flow-gds-gce_slot`, `make flow-gds-gce_top` | a level through clock tree, global and detailed route to its final database and GDS; each chain ends with an ECO stage (8_eco) on sign-off's parasitics of the routed level: the slot's puts delay cells ahead of register inputs short of hold at FF and routes again; the top's swaps cells on paths short of setup at SS to SLVT and cells on paths short of hold to RVT, with no new routing; ahead of it the top's clock ECO stage (7_clock) moves port registers' clock leaves and gates toward the clock's mean arrival on sign-off's parasitics, in two rounds; a round that moves anything routes the changed nets globally and then the whole level again in detailed route from the global route's guides |
| `make signoff` | the slot to GDS and its views, `signoff run` on it; the top to GDS, `signoff run` on it; then the own checks below; each step runs to its end where an earlier one fails, and the target fails if any does |
| `make handoff` | from the routed builds and sign-off's run folders, building no flow stage: databases, the top's flat GDS checked for unresolved cells, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC by mode, port budgets and pin plans by interface, flat timing and IR reports with drop maps, in build/handoff (`make handoff-bad` shows the GDS check failing) |
| `make own-targets`, `make own-targets-bad` | flat timing, clock-pin slew, SLVT share, utilization and channel widths, and their runs on bad inputs that must fail |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation, and its run on a broken copy that must fail |
| `make scan-shift-slot`, `make scan-shift-top`, `make scan-shift-bad`, `make scan-shift-top-bad` | scan shift through every chain of a stitched database (the top on Verilator, with the slot netlist built once), and the runs on a cut chain that must fail |

`build/` holds every result and is rebuilt from committed files. Documents
are in `doc/` (specification, interface, integration notes, design review)
and run records in `runs/`.
