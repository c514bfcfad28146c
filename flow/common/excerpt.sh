#!/bin/sh
# short excerpt of a stage's reports for the run records: place DIR or spine DIR
set -e
kind=$1
dir=$2
reports=$dir/reports

# the worst path of a full report, one line per cell output
worst_path() {
  awk '
    /^Startpoint:|^Endpoint:/ { print }
    NF >= 8 && ($6 == "^" || $6 == "v") { printf "  %7s %7s %s %s %s\n", $4, $5, $6, $7, $8 }
    /data required time$/ && !required { print "  required " $1; required = 1 }
    /slack \(/ { print "  slack " $1; exit }
  ' "$1"
}

case $kind in
place)
  echo "metrics ($reports/place_metrics.txt)"
  cat "$reports/place_metrics.txt"
  echo
  echo "ten worst endpoints, slack in ps ($reports/place_worst_ten.txt)"
  cat "$reports/place_worst_ten.txt"
  echo
  echo "floorplan and scan check ($reports/check_floorplan.txt)"
  grep -E "^(ok|FAIL|PENDING|record|check_floorplan)" "$reports/check_floorplan.txt" | grep -v "runs through both chains" | head -16
  if grep -q "runs through both chains" "$reports/check_floorplan.txt"; then
    echo "ok: $(grep -c "runs through both chains" "$reports/check_floorplan.txt") slot chains run through their slots"
  fi
  echo
  echo "worst path, delay and arrival in ps at each cell output ($reports/place_worst_path.txt)"
  worst_path "$reports/place_worst_path.txt" | head -24
  ;;
spine)
  echo "global route ($dir/logs/congestion.log)"
  sed -n '/Final congestion report/,/^Total /p' "$dir/logs/congestion.log"
  grep -E "GRT-0018|GRT-0303" "$dir/logs/congestion.log"
  if [ -s "$reports/congestion_markers.rpt" ]; then
    echo
    echo "overflow gcells by direction, and the nets in the most of them ($reports/congestion_markers.rpt)"
    grep -o "violation type: [A-Za-z]*" "$reports/congestion_markers.rpt" | sort | uniq -c
    grep -A1 "violation type" "$reports/congestion_markers.rpt" | grep -o "srcs: .*" | sort | uniq -c | sort -rn | head -4 | cut -c1-120
  fi
  echo
  echo "spine use of the east-west layers ($reports/spine_congestion.txt)"
  cat "$reports/spine_congestion.txt"
  ;;
esac
