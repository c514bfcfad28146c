#!/bin/sh
# a flat timing report counts only when its run came to a verdict, and when its failures are
# slack alone; any other failure (a missing file, parasitics left out, an error) stops the hand-off
flat=$1
shift
status=0
for tag in "$@"; do
  report=$flat/flat_$tag.txt
  if ! grep -Eq "^FLAT TIMING $tag (PASS|FAIL)" $report 2>/dev/null; then
    echo "handoff: $report has no verdict (make own-flat-timing)"
    status=1
    continue
  fi
  if grep "^FAIL: " $report | grep -Ev "^FAIL: flat (setup|hold) slack " ; then
    echo "handoff: $report fails on more than slack"
    status=1
  fi
  for kind in worst_setup worst_hold boundary_setup boundary_hold boundary_setup_path boundary_hold_path; do
    if [ ! -s $flat/${kind}_$tag.txt ]; then
      echo "handoff: missing $flat/${kind}_$tag.txt (make own-flat-timing)"
      status=1
    fi
  done
done
exit $status
