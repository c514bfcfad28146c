#!/bin/bash
# slot_csc against the matrix rule, LANES 2 and 1
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CSC_UNIT_OUT:-$root/build/csc/unit}
mkdir -p "$out"
cd "$root"
fail=0
for lanes in 2 1; do
  dir=$out/lanes$lanes
  mkdir -p "$dir"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/gce_pkg.sv > "$dir/gce_pkg.sv"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module csc_tb \
      --Mdir "$dir/obj" -o csc_tb "$dir/gce_pkg.sv" rtl/slot_csc.sv tests/unit/csc/csc_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL build LANES=$lanes (see $dir/build.log)"
    fail=1
    continue
  fi
  for seed in 1 2 3; do
    "$dir/obj/csc_tb" +seed=$seed > "$dir/run-$seed.log" 2>&1
    if grep -qx "CSC PASS" "$dir/run-$seed.log"; then
      echo "PASS LANES=$lanes seed $seed: $(grep 'transfers checked' "$dir/run-$seed.log")"
    else
      echo "FAIL LANES=$lanes seed $seed (see $dir/run-$seed.log)"
      fail=1
    fi
  done
done
[ "$fail" -eq 0 ]
