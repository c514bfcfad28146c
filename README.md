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

The design is not signed off. The slot `gce_slot` on the current RTL is
routed to GDS with a whole sign-off run on record (record r14): 23 checks pass,
setup +14.5 ps and hold +0.2 ps, and one register's clock-pin slew (69.24 ps
at TT against 60 ps) is open. The top `gce_top` has been routed once, on the
slot of record r12, with a whole sign-off run, flat timing and a scan shift on
record (record r16): 19 checks pass, routing, LVS and DRC among them; it
misses setup by 190.1 ps, hold by 13.6 ps (35.5 ps flat at the slots'
inputs), clock and signal slews, port skew, one supply connection and the RTL
check, and its levels check has no passing slot run. The make flow has
not yet built the top on the current slot. See section What is open.

RTL freeze: commit 303edc9 (2026-12-25). The die outline that the floorplan
needs is 639.36 x 336.96 um (215,439 um2): four slot columns of 146.88 um with
6.912 um channels and 15.552 um strips, two slot rows of 129.6 um with a
60.48 um spine and 8.64 um margins. The spine grew one step from 51.84 um by
the rule of *Beverley-GCE specification*, section Spine, after the global
route of the top overflowed in it (records r10, r11). At that outline the slot
starts at 55.3% utilization and ends at 63.4% after routing (r14), and the top
is 74.6% full at placement with its eight slots (r13) and 75.5% routed (r16). After freeze an RTL
change needs a reason from a report, a review or a failing test. Since the
freeze one RTL change has landed: commit ce15c54 packs two register arrays of
the slot with no change of function, for the sign-off RTL check's report
(record r12).

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput, workload | at least 12 pixels per cycle | 12.474 | signoff bench, `test=workload` (r14 slot run, r16 top run) | ce15c54 |
| Slot setup at SS, 5% OCV, extracted | slack at least 0 | +14.5 ps (TT +80.1, FF +110.0) | r14, sign-off | ce15c54, flow 8f04354 |
| Slot hold, SS, TT and FF, both modes | slack at least 0 | +0.2 ps at FF on an input path (SS +4.2, TT +12.7) | r14, sign-off | ce15c54, flow 8f04354 |
| Slot port registers near the mean arrival | within 5% of the period | port skew 37.7 ps, passes | r14, sign-off | ce15c54, flow 8f04354 |
| Top setup at SS | slack at least 0 | -190.1 ps (900 endpoints, the scoreboard's column counters); -141.8 ps on the global-route estimate (r13) | r16, sign-off of the top routed on slot r12 | 92c12b5 (top flow 7a22a69, route 2fe28ed) |
| Top hold at FF | slack at least 0 | -13.6 ps (17 endpoints, inside the scoreboard) | r16, sign-off | 92c12b5 |
| Top placed slack (issue aim) | no worse than -45 ps | -91.0 ps (`scan_out[7]`, the gather's mid slice) | r13, placement | 303edc9, flow 2fe28ed |
| Slot starting utilization | 56% | 55.3% at floorplan, 63.4% routed | r06, r14 (own script) | ce15c54 |
| Channels between slots | at most 8 um | 6.912 um, all six | r10, scripts/channels.tcl on the top after the tree (unchanged by the spine) | 303edc9 |
| SLVT share, slot | at most 32% of cells | 5.96% routed | r14, `scripts/slvt_share.tcl` | ce15c54 |
| SLVT share, top | at most 32% of cells | 5.65% routed | r16, `scripts/slvt_share.tcl` | 92c12b5 |
| Spine congestion (review R10) | M4 and M6 under 70% | M4 64.4%, M6 56.9% at the worst cut of the placed top's trial route; no overflow in the global route after the tree | r11, r13 | 303edc9 |
| Slot cells, synthesis | planned 26,000, at most 52,000 | 42,017 cells with buffers | r14, sign-off size | ce15c54 |
| Top's own cells, synthesis | at most 45,000 logic cells | 44,437 logic cells (48,644 with buffers) | synthesis of 303edc9 | 303edc9 |
| Static IR drop, slot | at most 1.0% (of the 3% per rail) | 0.676% on the worse rail (estimate: typical-only SRAM views) | r14, sign-off | ce15c54, flow 8f04354 |
| Static IR drop, top | at most 2.0% | VSS 57.57% (403 mV) at one repeater, `wire29656`, in the spine's top row under a slot; not traced yet (a drop that size points to a rail cut off from the grid); VDD passes | r16, sign-off | 92c12b5 |
| Port budgets and flat timing, eight contexts | met | func: setup -190.1 ps (SS), hold -35.5 ps (FF) on `u_xbar` into `u_slot1`'s input skid register, -1.7 ps at TT; boundary setup down to -186.8 ps (a slot's `pix_tvalid` into a decoder slice's clock-gate enable) | r16, `make own-flat-timing` | 92c12b5 |
| Clock-pin slew | at most 60 ps at TT (sign-off) | slot 69.24 ps at one register (r14); top 201.23 ps at `u_reset.u_sync.stage[1]`, 3 pins (r16) | r14, r16, sign-off | ce15c54, 92c12b5 |
| Bench mutants (all / control) | 85% / 70% | 90% / 80% | r12, sign-off | 303edc9 |
| Coverage, lines and branches | 90% | 99.9% / 96.8% | r12, sign-off | 303edc9 |
| Scan shift through every chain | every chain shifts | slot routed: 2 chains, 8,373 flops pass (r14, Icarus); top routed: 10 chains, 77,535 flops pass (r16, Verilator, slot r12) | `make scan-shift-slot`, `make scan-shift-top` | ce15c54, 92c12b5 |
| Four-state reset simulation | no unknown control output | passes | `make fourstate` | 303edc9 |

Figures of paths that touch the SRAMs, and the SRAMs' share of power, rest on
the SRAMs' typical-only views and are estimates.

## What is open

- The top on the current slot: make has not built it (the slot of record r14
  came out during this work, and the top's detailed route alone took 3 h 23
  min on 7 threads in record r16). The routed top on record (r16) was built in
  a scratch checkout on the slot of record r12, whose RTL predates the packing
  change and whose layout missed setup by 14.5 ps; it is a record of the top's
  own layout and checks, not a hand-off.
- Top timing (r16): setup -190.1 ps at SS over 900 endpoints, most of them the
  scoreboard's column counters; hold -13.6 ps at FF inside the scoreboard; flat
  hold -35.5 ps at FF on the slots' inputs, which the slots' Liberty views do
  not show. Probes on the top of record r13 (record r15) found 250 to 600 ps of
  hold buffers on the worst paths and leaves of the tree builder's register
  tree driven through 90 um wires; none of three flow changes tried there
  helped.
- Top slews and clocks (r16): 183 pins over the slew limit at SS, worst
  438.6 ps at the inputs of leaf buffers of the register tree; port-register
  skew 68.8 ps against 44.4 ps (12 of 1,193 port registers); clock-pin slew
  201.23 ps at the reset synchroniser (3 pins); 8 ports meet logic with no
  buffer between.
- Top RTL check (r16): 2,238 of 9,180 registers read as different from the
  RTL and 1,394 RTL registers have no partner, starting with the
  scoreboard's two-dimensional arrays (`u_scoreboard.column_count[1][511]`);
  this looks like the naming mismatch that the slot had (record r12, fixed by
  packing in commit ce15c54), and is not yet confirmed. The equivalence,
  gate-level simulation, bench, coverage and mutant checks pass on that top.
- Top supply (r16): one repeater in the spine's top row reads a 403 mV ground
  drop; not traced yet.
- Top views (r16): the sign-off compared the slot's bloated abstract with the
  full abstract that the top's detailed route needs, and found 12
  differences (macros check). The slot's flow now writes its full abstract
  beside the bloated one and sign-off reads the full one (commit 1eb8bfe),
  which no top run has used yet. The levels check needs a passing slot run on
  the same GDS and RTL.
- Slot (r14): one register's clock-pin slew, 69.24 ps at TT. The ECO script
  `flow/common/eco.tcl`, which gives such a register its own clock buffer on
  the routed database, stopped twice with DRT-1231 in the router's third pass
  on a net it had not touched; it is outside the make chain (record r14). The
  tree stages of both levels now buffer such registers before routing
  (commit 1eb8bfe); only the slot's tree stage has run with it (7 registers
  on the r14 placement, +10.7 ps), and the slot's rebuild from its tree was
  still running when this was committed, so no routed or signed-off result
  stands behind that change yet.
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
| `make flow-gds-gce_slot`, `make flow-gds-gce_top` | a level through clock tree, global and detailed route to its final database and GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels in build/handoff |
| `make own-targets`, `make own-targets-bad` | flat timing, clock-pin slew, SLVT share, utilization and channel widths, and their runs on bad inputs that must fail |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation, and its run on a broken copy that must fail |
| `make scan-shift-slot`, `make scan-shift-top`, `make scan-shift-bad`, `make scan-shift-top-bad` | scan shift through every chain of a stitched database (the top on Verilator, with the slot netlist built once), and the runs on a cut chain that must fail |

`build/` holds every result and is rebuilt from committed files. Documents
are in `doc/` (specification, interface, integration notes, design review)
and run records in `runs/`.
