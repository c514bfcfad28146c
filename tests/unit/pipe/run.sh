#!/bin/bash
# slot_pipe unit bench at LANES 2 and 1, and the LANES 3 rejection
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${PIPE_UNIT_OUT:-$root/build/slotback/pipe_unit}
mkdir -p "$out"
cd "$root"

sources="rtl/slot_addrgen.sv rtl/slot_transpose.sv rtl/slot_upsample.sv rtl/slot_csc.sv rtl/slot_blend.sv rtl/slot_pack.sv rtl/slot_pipe.sv tests/unit/pipe/clock_gate_model.sv tests/unit/pipe/pipe_tb.sv"
pass=0
fail=0

build() {
  local lanes=$1
  local dir=$out/lanes$lanes
  mkdir -p "$dir"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/gce_pkg.sv > "$dir/gce_pkg.sv"
  verilator --binary --timing -j 2 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style --top-module pipe_tb \
    --Mdir "$dir/obj" -o pipe_tb "$dir/gce_pkg.sv" $sources > "$dir/build.log" 2>&1
}

for lanes in 2 1; do
  if ! build $lanes; then
    echo "FAIL build LANES=$lanes (see $out/lanes$lanes/build.log)"
    fail=$((fail + 1))
    continue
  fi
  for test in orient sizes throughput; do
    for seed in 1 2; do
      if [ "$test" = throughput ] && [ "$seed" = 2 ]; then continue; fi
      log=$out/lanes$lanes/$test-$seed.log
      timeout 600 "$out/lanes$lanes/obj/pipe_tb" +test=$test +seed=$seed > "$log" 2>&1
      if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS LANES=$lanes $test seed $seed: $(grep -h 'transfers checked' "$log") $(grep -h FIGURE "$log" | tr '\n' ' ')"
        pass=$((pass + 1))
      else
        echo "FAIL LANES=$lanes $test seed $seed (see $log)"
        fail=$((fail + 1))
      fi
    done
  done
done

# LANES = 3 must stop at elaboration
mkdir -p "$out/lanes3"
sed "s/localparam int LANES = [0-9]*;/localparam int LANES = 3;/" rtl/gce_pkg.sv > "$out/lanes3/gce_pkg.sv"
if verilator --lint-only -Wno-lint -Wno-style --top-module slot_pipe "$out/lanes3/gce_pkg.sv" \
    rtl/slot_addrgen.sv rtl/slot_transpose.sv rtl/slot_upsample.sv rtl/slot_csc.sv rtl/slot_blend.sv rtl/slot_pack.sv rtl/slot_pipe.sv tests/unit/pipe/clock_gate_model.sv > "$out/lanes3/lint.log" 2>&1; then
  echo "FAIL LANES=3 was accepted"
  fail=$((fail + 1))
elif grep -q "supports LANES of 1 or 2" "$out/lanes3/lint.log"; then
  echo "PASS LANES=3 rejected at elaboration"
  pass=$((pass + 1))
else
  echo "FAIL LANES=3 rejected without the expected message (see $out/lanes3/lint.log)"
  fail=$((fail + 1))
fi

echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
