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

The design is not signed off. The slot `gce_slot` is signed off on the
current RTL: SIGNOFF PASS, 27 checks (record r20), after a hold ECO stage that
the make flow now runs on the routed slot; setup +5.2 ps and hold +1.2 ps
(SS), +5.2 ps (FF). The top `gce_top` has been routed once, on the slot of record
r12, with a whole sign-off run on record (record r16): 19 checks pass, routing,
LVS and DRC among them, and it missed setup by 190.1 ps. The make flow has
built the top on the current RTL through global route, on the slot of record
r17 before its ECO (record r19):
WNS -101.8 ps and TNS -930 ps over 51 endpoints (r13: -141.8 ps and -31,398
ps), no overflow; on the signed-off slot (record r21) -184.1 ps over 150
endpoints. The top has not been routed on either. See section What is open.

RTL freeze: commit 303edc9 (2026-12-25). The die outline that the floorplan
needs is 639.36 x 336.96 um (215,439 um2): four slot columns of 146.88 um with
6.912 um channels and 15.552 um strips, two slot rows of 129.6 um with a
60.48 um spine and 8.64 um margins. The spine grew one step from 51.84 um by
the rule of *Beverley-GCE specification*, section Spine, after the global
route of the top overflowed in it (records r10, r11). At that outline the slot
starts at 55.3% utilization and ends at 63.4% after routing (r14), and the top
is 74.6% full at placement with its eight slots (r13) and 75.5% routed (r16). After freeze an RTL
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
| Sustained throughput, workload | at least 12 pixels per cycle | 12.474 | signoff bench, `test=workload` (r14 slot run, r16 top run) | ce15c54 |
| Slot setup at SS, 5% OCV, extracted | slack at least 0 | +5.2 ps (TT +103.5, FF +153.1) | r20, sign-off | ce15c54, flow 45c04e6 |
| Slot hold, SS, TT and FF, both modes | slack at least 0 | +1.2 ps at SS (TT +9.7, FF +5.2) | r20, sign-off | ce15c54, flow 45c04e6 |
| Slot port registers near the mean arrival | within 5% of the period | port skew 36.7 ps, passes | r20, sign-off | ce15c54, flow 45c04e6 |
| Top setup at SS | slack at least 0 | -190.1 ps (900 endpoints, 762 of them the scoreboard's column counters) at sign-off (r16); on the global-route estimate -101.8 ps over 51 endpoints (r19; r13: -141.8 ps over 825) | r16, sign-off of the top routed on slot r12; r19, the make flow's global route on slot r17 | 92c12b5; r19: a48ab4d, flow 3a70716 |
| Top hold at FF | slack at least 0 | -13.6 ps (17 endpoints, inside the scoreboard) at sign-off (r16); -3.7 ps on the global-route estimate (r19) | r16, sign-off; r19, flow | 92c12b5; a48ab4d |
| Top placed slack (issue aim) | no worse than -45 ps | -74.9 ps (r19; r13: -91.0 ps) | r19, placement | a48ab4d, flow 3a70716 |
| Slot starting utilization | 56% | 55.3% at floorplan, 63.4% routed | r06, r20 (own script) | ce15c54 |
| Channels between slots | at most 8 um | 6.912 um, all six | r10, scripts/channels.tcl on the top after the tree (unchanged by the spine) | 303edc9 |
| SLVT share, slot | at most 32% of cells | 6.01% routed | r20, `scripts/slvt_share.tcl` | ce15c54 |
| SLVT share, top | at most 32% of cells | 5.65% routed | r16, `scripts/slvt_share.tcl` | 92c12b5 |
| Spine congestion (review R10) | M4 and M6 under 70% | M4 64.4%, M6 56.9% at the worst cut of the placed top's trial route; no overflow in the global route after the tree | r11, r13 | 303edc9 |
| Slot cells, synthesis | planned 26,000, at most 52,000 | 42,017 cells with buffers | r20, sign-off size | ce15c54 |
| Top's own cells, synthesis | at most 45,000 logic cells | 44,437 logic cells (48,644 with buffers) | synthesis of 303edc9 | 303edc9 |
| Static IR drop, slot | at most 1.0% (of the 3% per rail) | 0.680% on the worse rail (estimate: typical-only SRAM views) | r20, sign-off | ce15c54, flow 45c04e6 |
| Static IR drop, top | at most 2.0% | VSS 57.57% (403 mV) on the spine's last VSS rail, which the slot halo cut off from the M5 straps; VDD 1.13% (r16). The halo is 0.54 um since commit bac638f, and a grid run shows the straps reaching that rail; no routed top has been analysed since | r16, sign-off | 92c12b5 |
| Port budgets and flat timing, eight contexts | met | func: setup -190.1 ps (SS), hold -35.5 ps (FF) on `u_xbar` into `u_slot1`'s input skid register, -1.7 ps at TT; boundary setup down to -186.8 ps (a slot's `pix_tvalid` into a clock-gate enable in the gather) | r16, `make own-flat-timing` | 92c12b5 |
| Clock-pin slew | at most 60 ps at TT (sign-off) | slot 52.02 ps, passes (r20); top 201.23 ps at `u_reset.u_sync.stage[1]`, 3 pins (r16) | r20, r16, sign-off | ce15c54 (flow 45c04e6), 92c12b5 |
| Bench mutants (all / control) | 85% / 70% | 90% / 80% | r12, sign-off | 303edc9 |
| Coverage, lines and branches | 90% | 99.9% / 96.8% | r12, sign-off | 303edc9 |
| Scan shift through every chain | every chain shifts | slot routed: 2 chains, 8,373 flops pass (r20, Icarus); top routed: 10 chains, 77,535 flops pass (r16, Verilator, slot r12) | `make scan-shift-slot`, `make scan-shift-top` | ce15c54, 92c12b5 |
| Four-state reset simulation | no unknown control output | passes | `make fourstate` | 303edc9 |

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
- The top on the current RTL (r19, on the slot of record r17) stands at
  global route: WNS -101.8 ps and TNS -930 ps over 51 endpoints, hold -3.7
  ps, no overflow. The
  worst paths are the slots' `blk_tready` through the crossbar's selection into
  the decoder slices' clock-gate enables (9 endpoints, to -101.8 ps): the gates
  stand 160 ps ahead of the registers' mean arrival, and the ready path crosses
  most of the die in one cycle. The rest are 20 column counters, 13 slot
  `blk_tuser` inputs and 7 neighbour flags of the scoreboard. The detailed
  route has not been started (record r16's route of the r13 top took 3 h 23
  min). Two trials did not help and are not adopted (record r19): a
  registered slice on each slot's pixel stream, which passed the bench and the
  RTL check but would put the top's own logic over its 45,000-cell limit
  (44,437 in r16; synthesis grew by 4,546 cells), and clock gates cloned into
  one copy a leaf (TNS after the tree -22,511 ps against -1,540). With 563
  cells of headroom under the top's cell limit, the long ready and pixel
  paths need a fix in the floorplan or the clock tree rather than more
  pipeline registers. The same flow on the signed-off slot of record r20
  (record r21) ended its global route at -184.1 ps and -7,433 ps over 150
  endpoints, on the same worst path 82 ps worse, with 55 gather output-slice
  and 35 `u_slot5/blk_tuser` endpoints among them: the result moves that much
  between runs that differ little.
- Top figures on record are still those of the top routed on the r12 slot
  (r16): setup -190.1 ps and hold -13.6 ps at sign-off; flat hold -35.5 ps at
  FF at the slots' inputs; 183 slew misses (worst 438.6 ps at register-tree
  leaves behind a 90 um wire, which the tree stage now avoids by moving branch
  buffers to their loads); port-register skew 68.8 ps against 44.4 ps;
  clock-pin slew 201.23 ps at the reset synchroniser (the tree stage now
  buffers such registers); 8 output ports without a buffer (the tree stage now
  buffers every output); a 403 mV ground drop on the spine's last VSS rail
  (the grid's slot halo is fixed, commit bac638f); the RTL check's register
  pairing (fixed in RTL, commit a48ab4d); the macros check's LEF view (fixed in
  configuration, commit 1eb8bfe). None of these fixes has been through a
  routed top and its sign-off yet, and the top's levels check needs a passing
  slot run on the same GDS.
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
| `make flow-gds-gce_slot`, `make flow-gds-gce_top` | a level through clock tree, global and detailed route to its final database and GDS; the slot's chain ends with its hold ECO (stage 8_eco: sign-off's parasitics check on the routed slot, then delay cells ahead of register inputs short of hold at FF, and the detailed route again) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels in build/handoff |
| `make own-targets`, `make own-targets-bad` | flat timing, clock-pin slew, SLVT share, utilization and channel widths, and their runs on bad inputs that must fail |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation, and its run on a broken copy that must fail |
| `make scan-shift-slot`, `make scan-shift-top`, `make scan-shift-bad`, `make scan-shift-top-bad` | scan shift through every chain of a stitched database (the top on Verilator, with the slot netlist built once), and the runs on a cut chain that must fail |

`build/` holds every result and is rebuilt from committed files. Documents
are in `doc/` (specification, interface, integration notes, design review)
and run records in `runs/`.
