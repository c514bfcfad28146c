#!/bin/bash
# usage: scripts/fourstate/run.sh [rtl root] [output folder]
# the rtl root holds rtl/ and rtl/macro/ as in the repository; the file list comes from designs/gce_top.json
set -u

root=${1:-.}
out=${2:-build/checks/fourstate}
here=$(cd "$(dirname "$0")" && pwd)
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "fourstate: $*"
  echo "FOURSTATE FAIL"
  exit 1
}

# tools and inputs
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f designs/gce_top.json ] || fail "run from the repository root (designs/gce_top.json not found)"
[ -n "${FLOW_HOME:-}" ] && [ -f "$cell_model" ] || fail "clock gate model not found ($cell_model)"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/gce_top.json"))["files"]))') || fail "cannot read designs/gce_top.json"
sources=""
for file in $files; do
  [ -f "$root/$file" ] || fail "missing $root/$file"
  sources="$sources $root/$file"
done
macros="$root/rtl/macro/fakeram_256x64.sv $root/rtl/macro/fakeram7_128x64.sv"
for file in $macros; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

probes() {
  local open=$1 close=$2
  for signal in blk_tready pix_tvalid done seam_out_valid seam_in_ready; do
    for slot in 0 1 2 3 4 5 6 7; do
      echo "  assign slot_${signal}[$slot] = dut.${open}u_slot$slot.$signal$close;"
    done
  done
}

# the RTL as written, if Icarus reads it
probes "" "" > "$out/fourstate_probes.svh"
if iverilog -g2012 -o "$out/sim.vvp" -I "$out" -s fourstate_tb \
     "$here/fourstate_tb.sv" $sources $macros "$cell_model" > "$out/iverilog_rtl.log" 2>&1; then
  echo "fourstate: simulating the RTL as written"
else
  first=$(grep -m1 -E "error|syntax" "$out/iverilog_rtl.log")
  echo "fourstate: Icarus cannot read the RTL ($first)"
  echo "fourstate: simulating a behavioural netlist from yosys (read_slang; proc; opt; bwmuxmap) instead"

  # the hierarchy is flattened, so slot ports become escaped names
  probes "\\" " " > "$out/fourstate_probes.svh"
  printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\nendmodule\n' > "$out/cell_stub.v"
  TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib $out/cell_stub.v
    read_slang --ignore-assertions --top gce_top --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 $sources $macros
    hierarchy -check -top gce_top
    proc
    opt
    bwmuxmap
    write_verilog -noattr $out/gce_top_behavioural.v" > /dev/null 2>&1 \
    || fail "yosys failed, see $out/yosys.log"
  iverilog -g2012 -o "$out/sim.vvp" -I "$out" -s fourstate_tb \
    "$here/fourstate_tb.sv" "$out/gce_top_behavioural.v" $macros "$cell_model" > "$out/iverilog.log" 2>&1 \
    || { tail -20 "$out/iverilog.log"; fail "Icarus cannot read the behavioural netlist"; }
fi

# simulation
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^fourstate:" "$out/sim.log"
last=$(grep -E "^FOURSTATE (PASS|FAIL)" "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$last" ]; then
  tail -20 "$out/sim.log"
  fail "simulation ended without a verdict (exit $status)"
fi
echo "$last"
[ "$last" = "FOURSTATE PASS" ]
