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

![placed top](runs/pictures/gce_top_place.png)

The design is not signed off. The slot `gce_slot` is routed to GDS and has a
whole sign-off run on record (record r12): 21 checks pass, and setup (-14.5
ps on three input paths), slew at the fast corner and the RTL check are open.
The top is built by make through placement, its clock tree (a hand-placed
trunk to the slot pins beside the tree builder's register tree) and a global
route without overflow on the re-routed slot's views; its detailed route
reads the slot's full abstract (records r11, r13). See section What is open.

RTL freeze: commit 303edc9 (2026-12-25). The die outline that the floorplan
needs is 639.36 x 336.96 um (215,439 um2): four slot columns of 146.88 um with
6.912 um channels and 15.552 um strips, two slot rows of 129.6 um with a
60.48 um spine and 8.64 um margins. The spine grew one step from 51.84 um by
the rule of *Beverley-GCE specification*, section Spine, after the global
route of the top overflowed in it (records r10, r11). At that outline the slot
starts at 55.3% utilization and ends at 63.9% after routing (r12), and the top
is 74.6% full at placement with its eight slots (r13). After freeze an RTL
change needs a reason from a report, a review or a failing test. Since the
freeze one RTL change has landed: commit ce15c54 packs two register arrays of
the slot with no change of function, for the sign-off RTL check's report
(record r12).

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput, workload | at least 12 pixels per cycle | 12.474 | signoff bench, `test=workload` (r12) | 303edc9 |
| Slot setup at SS, 5% OCV, extracted | slack at least 0 | -14.5 ps on 3 input paths (TT +76.1, FF +112.4) | r12, sign-off | 303edc9, flow 6346819 |
| Slot hold, SS, TT and FF, both modes | slack at least 0 | +1.3 ps at FF (SS +19.3, TT +14.5) | r12, sign-off | 303edc9, flow 6346819 |
| Slot port registers near the mean arrival | within 5% of the period | port skew 36.1 ps, passes | r12, sign-off | 303edc9, flow 6346819 |
| Top setup at SS | slack at least 0 | -141.8 ps after the global route and its repair (placed -91.0 ps); not routed | r13 | 303edc9, flow 2fe28ed |
| Top hold at FF | slack at least 0 | -11.1 ps on the global-route estimate after repair (3,931 hold buffers after the tree) | r13 | 303edc9, flow 2fe28ed |
| Top placed slack (issue aim) | no worse than -45 ps | -91.0 ps (`scan_out[7]`, the gather's mid slice) | r13, placement | 303edc9, flow 2fe28ed |
| Slot starting utilization | 56% | 55.3% at floorplan, 63.9% routed | r06, r12 | 303edc9 |
| Channels between slots | at most 8 um | 6.912 um, all six | r10, scripts/channels.tcl on the top after the tree (unchanged by the spine) | 303edc9 |
| SLVT share, slot | at most 32% of cells | 7.1% routed (flow report) | r12 | 303edc9 |
| SLVT share, top | at most 32% of cells | 5.6% after the global route (flow report) | r13 | 303edc9 |
| Spine congestion (review R10) | M4 and M6 under 70% | M4 64.4%, M6 56.9% at the worst cut of the placed top's trial route; no overflow in the global route after the tree | r11, r13 | 303edc9 |
| Slot cells, synthesis | planned 26,000, at most 52,000 | 41,160 logic cells (42,197 with buffers) | r12, sign-off size | 303edc9 |
| Top's own cells, synthesis | at most 45,000 logic cells | 44,437 logic cells (48,644 with buffers) | synthesis of 303edc9 | 303edc9 |
| Static IR drop, slot | at most 1.0% (of the 3% per rail) | 0.620% VDD, 0.480% VSS (estimate: typical-only SRAM views) | r12, sign-off | 303edc9, flow 6346819 |
| Static IR drop, top | at most 2.0% | not run (no routed top) | | |
| Port budgets and flat timing, eight contexts | met | not run (needs the top's sign-off run) | | |
| Clock-pin slew | at most 60 ps at TT (sign-off) | slot 52.1 ps at register pins; top not run | r12, r13 | 303edc9 |
| Bench mutants (all / control) | 85% / 70% | 90% / 80% | r12, sign-off | 303edc9 |
| Coverage, lines and branches | 90% | 99.9% / 96.8% | r12, sign-off | 303edc9 |
| Scan shift through every chain | every chain shifts | slot routed: 2 chains, 8,373 flops pass (r09); top on Verilator: 10 chains, 77,535 flops pass on the top after its r10 tree with the r09 slot | `make scan-shift-slot`, `make scan-shift-top` | 303edc9 |
| Four-state reset simulation | no unknown control output | passes | `make fourstate` | 303edc9 |

Figures of paths that touch the SRAMs, and the SRAMs' share of power, rest on
the SRAMs' typical-only views and are estimates.

## What is open

- The top (record r13) has no routed database, GDS or whole sign-off run: its
  detailed route, which reads the slot's full abstract because the bloated
  one leaves a slot pin without an access point, had finished its first pass
  (16,923 violations) when this was committed. Flat timing across the
  hierarchy (`make own-flat-timing`) needs the top's sign-off run and has
  not run.
- Top timing after the global route: setup -141.8 ps at SS, hold -11.1 ps on
  the estimate. The top's registers sit 550 to 710 ps down their tree, so
  the 5% derates cost up to about 60 ps between branches that part near the
  root, and clock gates sit about 200 ps ahead of their registers; the
  decoder slices' clock-gate enables come from the slots' `blk_tready`. The
  placed slack is -91.0 ps against the -45 ps aim.
- The func-mode `scan_out` ports are driven from the slots' scan outputs,
  about 430 ps after the clock in the slot view, across a slot row to the
  north edge, against the locked 400 ps budget.
- Slot (record r12): setup misses by 14.5 ps on three input paths that the
  15 ps hold margin padded with hold buffers, 36 pins are over the slew limit
  at FF on one net of fanout 103, and the RTL check pairs 38 registers with
  the wrong stage. The RTL change that packs those arrays is committed and
  passes equiv and rtl on a synthesized slot, the bench, coverage and
  mutants; the slot's layout on record predates it.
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
| `make flow-gds-gce_slot`, `make flow-gds-gce_top` | a level through clock tree, global and detailed route to its final database and GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels in build/handoff |
| `make own-targets`, `make own-targets-bad` | flat timing, clock-pin slew, SLVT share, utilization and channel widths, and their runs on bad inputs that must fail |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation, and its run on a broken copy that must fail |
| `make scan-shift-slot`, `make scan-shift-top`, `make scan-shift-bad`, `make scan-shift-top-bad` | scan shift through every chain of a stitched database (the top on Verilator, with the slot netlist built once), and the runs on a cut chain that must fail |

`build/` holds every result and is rebuilt from committed files. Documents
are in `doc/` (specification, interface, integration notes, design review)
and run records in `runs/`.
