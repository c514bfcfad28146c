#!/bin/sh
# every input of the hand-off, with the step that makes it; the hand-off builds none of them
status=0

need() {
  if [ ! -s "$1" ]; then
    echo "handoff: missing $1 ($2)"
    status=1
  fi
}

for level in gce_slot gce_top; do
  flow=build/flow/$level
  run=build/signoff/$level
  for file in final.odb final.gds final.v; do
    need $flow/$file "make flow-gds-$level"
  done
  for file in layout/final.odb layout/final.v layout/final.pg.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef \
    ir/VDD.log ir/VDD.voltage.csv ir/VSS.log ir/VSS.voltage.csv; do
    need $run/$file "signoff run signoff/$level.toml"
  done
  for mode in func shift; do
    need sdc/${level}_$mode.sdc "the level's constraints"
  done
  need signoff/$level.limits.toml "the level's limits"

  # sign-off must have judged the routed database that is handed over
  if [ -s $flow/final.odb ] && [ -s $run/layout/final.odb ] && ! cmp -s $flow/final.odb $run/layout/final.odb; then
    echo "handoff: $run was run on another database than $flow/final.odb (signoff run signoff/$level.toml)"
    status=1
  fi

  # and the layout files and constraints that it recorded are unchanged since
  if [ -s $run/report.json ]; then
    python3 - $run/report.json <<'END' || status=1
import hashlib, json, os, sys
report = sys.argv[1]
changed = 0
for path, digest in json.load(open(report))["inputs"].items():
    if path.startswith(("build/flow/", "sdc/")):
        if not os.path.exists(path) or hashlib.sha256(open(path, "rb").read()).hexdigest() != digest:
            print(f"handoff: {path} changed after the sign-off run of {report}")
            changed += 1
sys.exit(1 if changed else 0)
END
  else
    echo "handoff: $run has no report.json, so only its database is compared"
  fi
done

for file in gce_slot.lef gce_slot_full.lef gce_slot_ss.lib gce_slot_tt.lib gce_slot_ff.lib; do
  view=build/flow/gce_slot/abstract/$file
  need $view "make flow-abstract-gce_slot"
  if [ -s $view ] && [ build/flow/gce_slot/final.odb -nt $view ]; then
    echo "handoff: $view is older than build/flow/gce_slot/final.odb (make flow-abstract-gce_slot)"
    status=1
  fi
done
exit $status
