source scripts/check_scan.tcl

# slots: north row upright west to east, south row turned east to west
set slots {}
foreach inst $macros {
  if {[regexp {^u_slot(\d+)$} [$inst getName] -> index]} {
    dict set slots $index $inst
  }
}
if {[dict size $slots] != 8} {
  fail slots "[dict size $slots] slots, planned 8"
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {index inst} $slots {
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle}]
  set expected [expr {$index < 4 ? "R0" : "R180"}]
  if {[$inst getOrient] ne $expected || $north != ($index < 4)} {
    fail slots "u_slot$index is [$inst getOrient] in the [expr {$north ? "north" : "south"} ] row"
  }
}

# ring: each slot's successor is its neighbour, across a channel or straight across the spine
set widest 0.0
dict for {index inst} $slots {
  set next [dict get $slots [expr {($index + 1) % 8}]]
  set a [$inst getBBox]
  set b [$next getBBox]
  set gap [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
  set same_row [expr {abs([$a yMin] - [$b yMin]) < 1000}]
  if {$same_row} {
    if {$gap <= 0.0 || $gap > 8.0} {
      fail channels [format "channel of %.3f um between u_slot%d and its successor" $gap $index]
    }
    set widest [expr {max($widest, $gap)}]
  } elseif {abs([$a xMin] - [$b xMin]) > 1000} {
    fail ring "u_slot$index and its successor are not neighbours"
  }
}
pass [format "ring of slots joins neighbours, channels at most %.3f um" $widest]

check_chains $scan_chains [file dirname $::env(CHECK_ODB)]/sync_flops.txt

# slot chains run through the slots, buffers allowed
dict for {index inst} $slots {
  lassign [chain_next [[$block findBTerm "scan_in\[$index\]"] getNet]] kind first
  lassign [chain_next [[$inst findITerm "scan_out\[0\]"] getNet]] between_kind second
  lassign [chain_next [[$inst findITerm "scan_out\[1\]"] getNet]] last_kind port
  if {$kind ne "block" || [$first getInst] ne $inst || [[$first getMTerm] getName] ne "scan_in\[0\]"
      || $between_kind ne "block" || [$second getInst] ne $inst || [[$second getMTerm] getName] ne "scan_in\[1\]"
      || $last_kind ne "port" || $port ne "scan_out\[$index\]"} {
    fail chains "chain $index does not run through u_slot$index"
  } else {
    pass "chain $index runs through both chains of u_slot$index"
  }
}
