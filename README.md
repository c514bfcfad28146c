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
whole sign-off run on record (21 checks pass, 6 fail, record r09). The top is
placed and has its clock tree on the routed slot's views, but its global
route did not finish, so it has no routed database, GDS or sign-off run yet
(record r10).

RTL freeze: commit 303edc9 (2026-12-25). The die outline that the floorplan
needs is 639.36 x 328.32 um (209,915 um2): four slot columns of 146.88 um with
6.912 um channels and 15.552 um strips, two slot rows of 129.6 um with a
51.84 um spine and 8.64 um margins. At that outline the slot starts at 55.3%
utilization and ends at 63.1% after routing (r09), and the top is 76.6% full
at placement with its eight slots (r10). The top's global route after its
clock tree has not converged at this outline (r10), so the spine height, and
with it the die height, may still have to grow. After freeze an RTL change
needs a reason from a report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput, workload | at least 12 pixels per cycle | 12.474 | signoff bench, `test=workload` | 303edc9 |
| Slot setup at SS, 5% OCV, extracted | slack at least 0 | +1.6 ps (TT +79.6, FF +102.9) | r09, sign-off | 303edc9, flow 67496a6 |
| Slot hold, SS and FF, both modes | slack at least 0 | -1.3 ps at FF on two inputs (SS +15.4) | r09, sign-off | 303edc9, flow 67496a6 |
| Slot port registers near the mean arrival | within 5% of the period | port skew 30.3 ps, passes | r09, sign-off | 303edc9, flow 67496a6 |
| Top setup at SS | slack at least 0 | -72.3 ps placed (ideal clock), -164.2 ps after the clock tree | r10 | 303edc9 |
| Top hold at FF | slack at least 0 | -37.0 ps after the clock tree and 12,123 hold buffers | r10 | 303edc9 |
| Slot starting utilization | 56% | 55.3% at floorplan, 63.1% routed | r06, r09 | 303edc9 |
| Channels between slots | at most 8 um | 6.912 um, all six | r10, scripts/channels.tcl on the top after the tree | 303edc9 |
| SLVT share, slot | at most 32% of cells | 7.2% routed | r09 | 303edc9 |
| SLVT share, top | at most 32% of cells | 4.72% after the clock tree | r10, scripts/slvt_share.tcl | 303edc9 |
| Spine congestion (review R10) | M4 and M6 under 70% | M4 67.8% worst; 143 overflowing gcells in the trial route, 140 on M6 | r07 follow-up, commit 68a2892 | 303edc9 |
| Slot cells, synthesis | planned 26,000, at most 52,000 | 41,160 logic cells (42,197 with buffers) | r09, sign-off size | 303edc9 |
| Top's own cells, synthesis | at most 45,000 logic cells | 44,437 logic cells (48,644 with buffers) | synthesis of 303edc9 | 303edc9 |
| Static IR drop, slot | at most 1.0% (of the 3% per rail) | 1.379% VDD, 1.001% VSS | r09, sign-off | 303edc9, flow 67496a6 |
| Static IR drop, top | at most 2.0% | not run | | |
| Port budgets and flat timing, eight contexts | met | not run (needs the top's sign-off run) | | |
| Clock-pin slew | at most 60 ps at TT (sign-off) | slot 52.4 ps at register pins; 164.1 ps worst at a leaf buffer input | r09, `make own-clock-slew` | 303edc9 |
| Bench mutants (all / control) | 85% / 70% | 90% / 80% | r09, sign-off | 303edc9 |
| Coverage, lines and branches | 90% | 99.9% / 96.8% | r09, sign-off | 303edc9 |
| Scan shift through every chain | every chain shifts | slot routed: 2 chains, 8,373 flops pass | `make scan-shift-slot SCAN_STAGE=final` | 303edc9, flow 67496a6 |
| Four-state reset simulation | no unknown control output | passes | `make fourstate` | 303edc9 |

Figures of paths that touch the SRAMs, and the SRAMs' share of power, rest on
the SRAMs' typical-only views and are estimates.

## What is open

- Slot sign-off misses (signoff/pending, record r09): 18 spine-edge pins lie
  on M5 strap ends (routing and LVS shorts), `seam_out_ready` has no input
  buffer, hold misses by 1.3 ps at FF, static drop is 1.379% against the
  slot's 1.0%, and the RTL check finds 38 registers of `slot_pipe` it cannot
  match. The grid and port-buffer fixes are committed (9a4149f) and pass the
  flow through placement, but the slot has not been routed with them.
- The top (record r10): its clock tree clocks the slot pins 312 ps ahead of
  its own flops, which then arrive 660 to 765 ps after the port; hold repair
  stopped at its limit (12,123 buffers, -37 ps left), and the global route
  after the tree was still in FastRoute's maze routing after 55 minutes. The
  func-mode paths from the north scan ports into the slots' scan inputs miss
  by up to 164 ps. A hand-built trunk down the middle channel, as the plan
  asks, and a lighter hold target are the next steps.
- The scan shift through all ten chains of the top after its clock tree,
  with the routed slots (77,535 flops, 10,025 shift cycles), did not finish
  within 30 minutes; the top passed at its floorplan in an earlier run.
- Flat timing across the hierarchy has its script (`make own-flat-timing`)
  but has not run, because it needs the top's sign-off run.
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
| `make scan-shift-slot`, `make scan-shift-top`, `make scan-shift-bad` | scan shift through every chain of a stitched database |

`build/` holds every result and is rebuilt from committed files. Documents
are in `doc/` (specification, interface, integration notes, design review)
and run records in `runs/`.
