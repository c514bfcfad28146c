#!/bin/sh
# README.txt of a hand-off folder, from the folder's own reports
set -e
handoff=$1

stamp() {
  date -u -r "$1" '+%Y-%m-%d %H:%M UTC'
}

verdict() {
  if [ -s build/signoff/$1/report.json ]; then
    python3 -c "import json, sys; print('SIGNOFF ' + json.load(open(sys.argv[1]))['verdict'])" build/signoff/$1/report.json
  else
    echo "no report.json: the run did not finish"
  fi
}

placements() {
  grep "^gds: [0-9]* placements\? of $2," $handoff/gds_check.txt | sed -n "$1p" | awk '{print $2}'
}

cat <<EOF
Beverley-GCE hand-off views
===========================

Beverley-GCE is a HEIF/AVIF grid composition engine in ASAP7 at 1.125 GHz. The top
level gce_top holds eight placements of the partition gce_slot (u_slot0 to u_slot7).
This folder holds the views of both levels. They are copied or derived from each
level's routed database in build/flow and its sign-off run in build/signoff, and
nothing was built again to make them.

Sources
-------

  level     routed database                                  sign-off run
  gce_slot  build/flow/gce_slot/final.odb, $(stamp build/flow/gce_slot/final.odb)  build/signoff/gce_slot, $(stamp build/signoff/gce_slot/.signoff), $(verdict gce_slot)
  gce_top   build/flow/gce_top/final.odb, $(stamp build/flow/gce_top/final.odb)   build/signoff/gce_top, $(stamp build/signoff/gce_top/.signoff), $(verdict gce_top)

Each sign-off run read exactly the routed database that is handed over (the hand-off
compares the two files). Neither level is signed off unless its verdict above reads
SIGNOFF PASS.

Views of each level
-------------------

  file                          contents
  LEVEL.odb                     routed database (OpenROAD)
  LEVEL.gds                     stream; the top's holds gce_slot and every cell below it
  LEVEL.lef                     abstract with an obstruction over each layer used, for placement
  LEVEL_full.lef                abstract with the block's own shapes, for detailed routing
  LEVEL_ss.lib, _tt.lib, _ff.lib  timing models of the functional mode, with the built clock tree
  LEVEL.v                       netlist as sign-off exported it, names as in the SPEF
  LEVEL.pg.v                    the same with supply connections
  LEVEL_physical.v              the flow's netlist with taps, fill and decaps
  LEVEL_SS.spef, _TT, _FF       sign-off's parasitics, one file per corner
  LEVEL_func.sdc, _shift.sdc    constraints of the functional and scan shift modes
  LEVEL_pins.csv                pin plan: every pin shape with its side, layer, centre and interface
  LEVEL_budgets.txt             port budgets by mode and interface, read from the constraints
  ir/                           static IR drop of VDD and VSS: sign-off's logs and node voltages,
                                a map of each rail (PNG) and summary.txt

flat_timing/ holds the flat timing of gce_top with all eight slot netlists and their
parasitics, in both modes at SS, TT and FF (scripts/flat_timing.tcl). gds_check.txt
is the stream check.

The slot's views are those that the top was built with. The top's LEF and models
were written from its routed database with the commands of the flow's abstract
stage, reading the slot's model of the same corner at TT and FF as well.

SRAMs
-----

The kit has no layout for fakeram_256x64 and fakeram7_128x64. In the slot's stream
each SRAM is a reference to a structure of the macro's name, placed at the macro's
origin and orientation, and the stream does not define that structure. Nothing
stands in its place, not even the outline or the pins, so a reader shows an empty
cell. The slot places $(placements 1 fakeram_256x64) of fakeram_256x64 and $(placements 1 fakeram7_128x64) of fakeram7_128x64, and the top
$(placements 2 fakeram_256x64) and $(placements 2 fakeram7_128x64) through its eight slots. The SRAM layouts must be merged at these
references before the stream can go to mask. The kit's LEF gives their outlines and
pins. DRC and LVS of both levels ran with the SRAMs empty in the same way.

The top's stream from the flow holds each standard cell that the slot also uses
twice over (the kit's library and the slot's stream are both read into it, and the
second copy of a cell adds its shapes to the first). In gce_top.gds each such cell
holds its shapes once, and gce_slot equals the slot's own stream:

$(grep -E "leaf cells|equals|differs" $handoff/gds_check.txt | sed 's/^gds: /  /')

Estimates
---------

The SRAM models are typical only. Every timing figure that includes an SRAM arc,
in the models, the SPEF-based reports and the flat timing, is an estimate and carries
a 10% derate. The power under the IR maps is the sign-off run's, with 1.6 mW for each
256x64 SRAM and 0.9 mW for each 128x64, and is an estimate as well.

Static IR drop
--------------

gce_slot, sign-off run of $(stamp build/signoff/gce_slot/ir/VDD.log):

$(sed 's/^/  /' $handoff/gce_slot/ir/summary.txt)

gce_top, sign-off run of $(stamp build/signoff/gce_top/ir/VDD.log):

$(sed 's/^/  /' $handoff/gce_top/ir/summary.txt)

A block that an analysis takes as one current point (each SRAM in the slot, each slot
in the top) is drawn as a square on the map.

Flat timing
-----------

Reports of make own-flat-timing, $(stamp $(ls -tr $handoff/flat_timing/*.txt | head -1)) to $(stamp $(ls -t $handoff/flat_timing/*.txt | head -1)):

$(grep -h -E "^(figure flat_(setup|hold)_slack|FLAT TIMING)" $handoff/flat_timing/flat_*.txt | sed 's/^/  /')
EOF
