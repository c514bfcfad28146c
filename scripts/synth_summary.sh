#!/bin/sh
# cell count and threshold mix of a synthesized netlist, from yosys's stat report
set -e
dir=$1
awk '
  $2 ~ /^[0-9.eE+-]+$/ && $3 ~ /_ASAP7_75t_(L|R|SL)$/ {
    cells += $1
    if ($3 ~ /_SL$/) slvt += $1
    if ($3 ~ /^(DFF|SDF)/) flops += $1
    if ($3 ~ /^ICG/) gates += $1
  }
  $3 ~ /^fakeram/ { macros += $1 }
  END {
    printf "cells %d\nflops %d\nclock_gates %d\nmacros %d\nslvt_pct %.1f\n", cells, flops, gates, macros, 100.0 * slvt / cells
  }
' "$dir/reports/synth_stat.txt" > "$dir/reports/synth_summary.txt"
cat "$dir/reports/synth_summary.txt"
