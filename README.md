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

The design is not signed off. It has been taken through placement at both
levels. Clock trees, routing, GDS and the full sign-off runs have not been
done yet.

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput, workload | at least 12 pixels per cycle | 12.474 | signoff bench, `test=workload` | b6bf808 |
| Slot setup at SS, 5% OCV, placed, ideal clock | slack at least 0 (placement aim -45 ps) | +16.6 ps, TNS 0 | r06 | b387111 |
| Top setup at SS, 5% OCV, placed, ideal clock | slack at least 0 (placement aim -45 ps) | -94.2 ps, TNS -1,032 ps | r07 | b6bf808 |
| Hold at SS and FF, both modes | slack at least 0 | not run (no clock tree) | | |
| Slot starting utilization | 56% | 55.3% at floorplan, 56.6% placed | r06 | b387111 |
| Channels between slots | at most 8 um | 6.912 um | r07 | b6bf808 |
| SLVT share, slot | at most 32% of cells | 8.8% placed | r06 | b387111 |
| SLVT share, top | at most 32% of cells | 5.1% placed | r07 | b6bf808 |
| Spine congestion (review R10) | M4 and M6 under 70% | M4 69.3% and M6 61.1% worst in the spine; 821 overflowing gcells on the die, 681 of them three scan nets over the north slots | r07 | b6bf808, flow 3ad435f |
| Slot cells, first synthesis | planned 26,000 | 44,228 | r04 | c4ee6d6 |
| Top's own cells, first synthesis | planned 15,000 | 45,744 | r05 | c4ee6d6 |
| Static IR drop | at most 3% per rail (1.0% slot, 2.0% top) | not run | | |
| Port budgets and flat timing, eight contexts | met | not run | | |
| Bench mutants (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | signoff mutants | 1606a61 (passed again on b387111) |
| Coverage, lines and branches | 90% | passed | r03 | c4ee6d6 |
| Four-state reset simulation | no unknown control output | passes | `make fourstate` | 1606a61 |

Figures that rest on the SRAMs' typical-only timing views are estimates. Every
placed figure above is at placement with ideal clocks, so it is a trial
figure, not a sign-off figure.

## What is open

- Clock tree, routing, GDS and every sign-off check that needs them (timing
  with parasitics, hold, clocks, power, IR drop, DRC, LVS, equivalence,
  gate-level simulation), at both levels.
- The top's placed setup slack: the output slice of `rgba0` misses by 94 ps,
  mostly wire from the west slots' packers to the east strip (record r07).
  A register stage at mid-die is the fix.
- Global-route overflow on the resized die: three scan nets from the north
  edge run over the north-row slots, and M7 over the slots is treated as
  fully used (record r07).
- Both levels are well over their planned cell counts. The slot is sized for
  56% starting utilization at its real area (146.88 x 129.6 um), and the die
  grew to 639.36 x 328.32 um. The top's own logic is at 45,744 cells, just
  over 1.5 times the specification's 30,000.
- The scan shift simulation fails on the placed slot database because a
  net left behind by the scan stitch keeps the name of a scan port, which a
  written netlist then shorts to that port. The top's scan shift passes at
  the floorplan stage.
- An output row of the canvas holds at most four tiles, and tiles side by side
  in one output row must come from different decoders (see *Beverley-GCE
  interface*, section Delivery order).
- Flat timing across the hierarchy has no script yet.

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
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation, and its run on a broken copy that must fail |
| `make scan-shift-slot`, `make scan-shift-top`, `make scan-shift-bad` | scan shift through every chain of a stitched database |

`build/` holds every result and is rebuilt from committed files. Documents
are in `doc/` (specification, interface, integration notes, design review)
and run records in `runs/`.
