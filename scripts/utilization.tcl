set target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 56.0}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# starting utilization of the partition, as the floorplan check measures it
set floorplan_report $::env(UTIL_FLOORPLAN_REPORT)
if {![file readable $floorplan_report]} {
  fail "missing floorplan check report $floorplan_report"
} elseif {![regexp -line {starting utilization ([0-9.]+)%} [read [open $floorplan_report]] -> start]} {
  fail "no starting utilization in $floorplan_report"
} else {
  puts "figure starting_utilization_pct_gce_slot $start"
  if {abs($start - $target) > 1.0} {
    fail "starting utilization of gce_slot $start%, target $target% within a point"
  } else {
    puts "gce_slot starts at $start%, target $target% within a point"
  }
}

# placed or final utilization of each level: cells, taps and macros over the core
foreach odb $::env(UTIL_ODBS) {
  if {![file readable $odb]} {
    fail "missing database $odb"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE CORE_WELLTAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set name [$block getName]
  puts [format "figure utilization_pct_%s %.1f" $name [expr {100.0 * ($cells + $macros) / $core_area}]]
  puts [format "%s from %s: %.0f um2 of cells and taps and %.0f um2 of macros over %.0f um2 of core" \
    $name [file tail $odb] $cells $macros $core_area]
  odb::dbDatabase_destroy $db
}

if {$failures > 0} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
