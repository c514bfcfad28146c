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

![routed top, record r22](runs/pictures/gce_top_final.png)

The design is not signed off. The slot `gce_slot` is signed off on the
current RTL: SIGNOFF PASS, 27 checks (record r20), after a hold ECO stage that
the make flow now runs on the routed slot; setup +5.2 ps and hold +1.2 ps
(SS), +5.2 ps (FF). The top `gce_top` is routed by make on the current RTL and
the signed-off slot, with a setup ECO by threshold voltage on the routed
database (record r22). Its sign-off run passes 22 checks, DRC, LVS, routing,
equivalence, the RTL check and the levels check among them, and misses setup
by 161.7 ps at SS on 15 endpoints (the slots' ready and valid outputs into
clock-gate enables), hold by 19.1 ps at FF on 11, and its slew, clock and IR
limits; flat timing across the hierarchy reads -306.5 ps of setup and
-48.9 ps of hold. See section What is open.

RTL freeze: commit 303edc9 (2026-12-25). The die outline that the floorplan
needs is 639.36 x 336.96 um (215,439 um2): four slot columns of 146.88 um with
6.912 um channels and 15.552 um strips, two slot rows of 129.6 um with a
60.48 um spine and 8.64 um margins. The spine grew one step from 51.84 um by
the rule of *Beverley-GCE specification*, section Spine, after the global
route of the top overflowed in it (records r10, r11). At that outline the slot
starts at 55.3% utilization and ends at 63.4% after routing (r14), and the top
is 74.6% full at placement with its eight slots (r13) and 75.4% routed (r22). After freeze an RTL
change needs a reason from a report, a review or a failing test. Since the
freeze two RTL changes have landed, neither with a change of function, both for
the sign-off RTL check's report: commit ce15c54 packs two register arrays of
the slot (record r12), and commit a48ab4d packs the top's register arrays
(scoreboard, crossbar selects, synchroniser stages) and keeps its three state
machines binary, after the check paired 2,238 of the top's registers wrongly
(record r16); on a floorplanned top of that RTL the check passes.

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput, workload | at least 12 pixels per cycle | 12.528 (12.474 before the credit flow control) | `make bench`, `test=workload`, and the sign-off bench of 85cec11 | c78a7cc |
| Slot setup at SS, 5% OCV, extracted | slack at least 0 | +5.2 ps (TT +103.5, FF +153.1) | r20, sign-off | ce15c54, flow 45c04e6 |
| Slot hold, SS, TT and FF, both modes | slack at least 0 | +1.2 ps at SS (TT +9.7, FF +5.2) | r20, sign-off | ce15c54, flow 45c04e6 |
| Slot port registers near the mean arrival | within 5% of the period | port skew 36.7 ps, passes | r20, sign-off | ce15c54, flow 45c04e6 |
| Top setup at SS | slack at least 0 | -161.7 ps (15 endpoints: 8 decoder-slice clock-gate enables from `u_slot4/blk_tready`, 3 gather clock-gate enables, 4 registers) at sign-off after the threshold-voltage ECO (TNS -4,553 to -1,159 ps with 1,078 cells to SLVT); r16: -190.1 ps over 900 | r22, sign-off of the top routed by make on slot r20 | a48ab4d, flow 9ed8905 |
| Top hold at FF | slack at least 0 | -19.1 ps (11 endpoints: AHB inputs into `u_regs.u_ahb`, `u_slot1/blk_tdata` at -2.5 ps) at sign-off | r22, sign-off | a48ab4d, flow 9ed8905 |
| Top placed slack (issue aim) | no worse than -45 ps | -144.6 ps (r21, the placement routed in r22; r19: -74.9 ps) | r21, placement | a48ab4d, flow bac638f |
| Slot starting utilization | 56% | 55.3% at floorplan, 63.4% routed | r06, r20 (own script) | ce15c54 |
| Channels between slots | at most 8 um | 6.912 um, all six | r22, `make own-channels` on the routed top | a48ab4d |
| SLVT share, slot | at most 32% of cells | 6.01% routed | r20, `scripts/slvt_share.tcl` | ce15c54 |
| SLVT share, top | at most 32% of cells | 6.48% routed, after the ECO | r22, `scripts/slvt_share.tcl` | a48ab4d, flow 9ed8905 |
| Spine congestion (review R10) | M4 and M6 under 70% | M4 64.4%, M6 56.9% at the worst cut of the placed top's trial route; no overflow in the global route after the tree | r11, r13 | 303edc9 |
| Slot cells, synthesis | 44,000 (plan's estimate 26,000 corrected at first synthesis), at most 88,000 | 42,017 cells with buffers | r20, sign-off size | ce15c54 |
| Top's own cells, synthesis | 45,000 (plan's estimate 15,000 corrected at first synthesis), at most 90,000 | 56,234 cells with buffers, 13,162 flops, after the landing buffers (48,644 at 303edc9) | r23, synthesis | 42b33ee |
| Static IR drop, slot | at most 1.0% (of the 3% per rail) | 0.680% on the worse rail (estimate: typical-only SRAM views) | r20, sign-off | ce15c54, flow 45c04e6 |
| Static IR drop, top | at most 2.0% | sign-off: VDD 2.55%, VSS 2.41% at the slots' current points (r22); on the new grid with slot M7 straps, by the same analysis on r22's placement: VDD 1.13%, VSS 0.97%, not yet signed off (all estimates: typical-only SRAM views) | r22 sign-off; r25 | a48ab4d; grid a4fe5cd |
| Port budgets and flat timing, eight contexts | met | func: setup -306.5 ps (SS) and -75.2 ps (TT), hold -48.9 ps (FF) and -19.2 ps (TT), on the slots' ready into clock-gate enables and on `u_xbar` into `u_slot1`'s input skid register; shift SS passes | r22, `make own-flat-timing` | a48ab4d, flow 9ed8905 |
| Clock-pin slew | at most 60 ps at TT (sign-off) | slot 52.02 ps, passes (r20); top 128.73 ps at a gather pack register on a gated branch over 120 um, 48 pins (r22; r16: 201.23 ps) | r20, r22, sign-off | ce15c54 (flow 45c04e6), a48ab4d (flow 9ed8905) |
| Bench mutants (all / control) | 85% / 70% | 90% / 95%, four survivors listed under What is open | sign-off `--only mutants` | 85cec11 |
| Coverage, lines and branches | 90% | 99.6% / 97.5% | sign-off `--only coverage` | 85cec11 |
| Scan shift through every chain | every chain shifts | slot routed: 2 chains, 8,373 flops pass (r20, Icarus); top routed: 10 chains, 77,516 flops pass (r22, Verilator, slot r20) | `make scan-shift-slot`, `make scan-shift-top` | ce15c54, a48ab4d |
| Four-state reset simulation | no unknown control output | passes (every control output known from 6,216 ps); it could not run from 303edc9 until the bitwise multiplexers were mapped | `make fourstate` | c78a7cc |

Figures of paths that touch the SRAMs, and the SRAMs' share of power, rest on
the SRAMs' typical-only views and are estimates.

## What is open

- The slot is signed off (r20) on the current RTL (its netlist is unchanged
  since commit ce15c54) and the flow of commit 45c04e6. Its hold ECO stage
  re-routes the whole slot from its guides (1 h 23 min), because the router
  stopped on untouched scan-enable pins when it routed only the changed nets
  (record r20). The flow's tree and global-route stages repair with the slow
  and fast corners in one session, where the ports' budgets at the mean clock
  arrival take the slow corner's arrival; this is the likely reason that they
  left the slot's input paths short of hold at FF, and it is not changed.
- The top (record r22) is routed on the current RTL and the signed-off slot,
  and sign-off finds it short in four checks. Setup at SS, -161.7 ps on 15
  endpoints: the slots' `blk_tready` through the crossbar's selection into
  the decoder slices' clock-gate enables (8 endpoints), a slot's `pix_tvalid`
  into gather clock-gate enables (3), and four registers. The gates stand
  about 160 ps ahead of the registers' mean arrival, the ready path crosses
  most of the die in one cycle, and its cells are SLVT already, so the
  threshold-voltage ECO (stage 8_eco of the top, commits 7328d83 and 9ed8905)
  cut TNS from -4,553 to -1,159 ps but left the worst path where it was.
  Hold at FF, -19.1 ps on 11 endpoints: the AHB inputs, whose capture
  registers hang on a fabric-clock leaf 121 ps after the port budget's mean,
  and seven `u_slot1/blk_tdata` inputs; their cells are RVT or delay cells
  already, so they need delay cells and another detailed route of the whole
  top (2 h 52 min on 12 threads). Slew: 116 pins at SS, 104 of them on three
  high-fanout data nets that the repair before routing read under the limit.
  Clocks: port-register skew 62.4 ps against 44.4 ps, and clock-pin slew
  128.73 ps on a gated branch of the gather's pack registers spread over
  120 um. IR: 2.55% (VDD) and 2.41% (VSS) at the slots' current points
  against the top's 2% share, the west slots worst; not yet analysed.
- Flat timing (record r22) is worse than sign-off's view-based timing:
  setup -306.5 ps at SS on the same ready path and hold -48.9 ps at FF on the
  slots' input skid registers, where sign-off reads -161.7 and -2.5 ps. Flat,
  the slot's `blk_tready` leaves through a BUFx2, sized for the 5 fF that the
  slot's constraints load each output with, into 35 fF of the top's wire
  (85 ps of wire delay to the first top buffer). At the inputs, the view's
  hold time is 40 ps smaller than flat timing's; the 5% OCV on the slot's
  internal clock and data paths, which a Liberty view's single latency does
  not carry, accounts for about 16 ps of it, and the rest is not explained.
  The slot's output load and a boundary margin are the next changes to the
  slot's flow, each a rebuild of both levels.
- Two trials at global route did not help and are not adopted (record r19):
  a registered slice on each slot's pixel stream, which passed the bench and
  the RTL check but would put the top's own logic over its 45,000-cell limit
  (44,437 in r16; synthesis grew by 4,546 cells), and clock gates cloned into
  one copy a leaf (TNS after the tree -22,511 ps against -1,540). With 563
  cells of headroom under the top's cell limit, the long ready and pixel
  paths need a fix in the floorplan, the clock tree or the slot's output
  drivers rather than more pipeline registers. The top's global-route
  result moves by about 80 ps between runs that differ little (records r19
  and r21).
- The flow's own final report does not agree with sign-off (top setup -35.8
  ps against -190.1 ps, r16; slot hold -48.2 ps at SS against +4.2 ps, r14);
  its slack figures are not used.
- The func-mode `scan_out` ports are driven from the slots' scan outputs,
  about 430 ps after the clock in the slot view, across a slot row to the
  north edge, against the locked 400 ps budget.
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
| `make test` | the landing checks: `signoff run ... --only lock,design,bench,mutants` on the top, `--only lock,design,bench` on the slot, the slot flow through global placement with its floorplan check and the check's bad-input run, and `signoff run --early` on both levels |
| `make bench` | the top testbench's ten runs on Verilator |
| `make model` | the Murphi models of the seam link and the scoreboard pipeline |
| `make flow` | both levels through placement, floorplan checks, spine congestion and pictures |
| `make flow-gds-gce_slot`, `make flow-gds-gce_top` | a level through clock tree, global and detailed route to its final database and GDS; each chain ends with an ECO stage (8_eco) on sign-off's parasitics of the routed level: the slot's puts delay cells ahead of register inputs short of hold at FF and routes again; the top's swaps cells on paths short of setup at SS to SLVT and cells on paths short of hold to RVT, with no new routing |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels in build/handoff |
| `make own-targets`, `make own-targets-bad` | flat timing, clock-pin slew, SLVT share, utilization and channel widths, and their runs on bad inputs that must fail |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation, and its run on a broken copy that must fail |
| `make scan-shift-slot`, `make scan-shift-top`, `make scan-shift-bad`, `make scan-shift-top-bad` | scan shift through every chain of a stitched database (the top on Verilator, with the slot netlist built once), and the runs on a cut chain that must fail |

`build/` holds every result and is rebuilt from committed files. Documents
are in `doc/` (specification, interface, integration notes, design review)
and run records in `runs/`.
