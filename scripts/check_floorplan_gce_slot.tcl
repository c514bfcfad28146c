source scripts/check_scan.tcl

# starting utilization, srams included
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP BLOCK}} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $utilization_target) > 1.0} {
  fail utilization [format "utilization %.1f%%, planned %.1f%% within a point" $utilization $utilization_target]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# srams: back to back on the north edge, pin edges toward a channel
set north [um [$core yMax]]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {abs([um [$box yMax]] - $north) > 0.5} {
    fail srams "sram $name is not on the north edge"
  }
  if {$orient ni {R0 MY}} {
    fail srams "sram $name is $orient, planned R0 or MY"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set partner_x [expr {$orient eq "R0" ? [$box xMax] : [$box xMin]}]
  set faces_channel 1
  set backed 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] < [$box yMin]} {
      continue
    }
    if {[$other_box xMin] == $partner_x || [$other_box xMax] == $partner_x} {
      set backed 1
    }
    if {abs([$other_box xMin] - $pin_x) < [ord::microns_to_dbu 4.0] || abs([$other_box xMax] - $pin_x) < [ord::microns_to_dbu 4.0]} {
      set faces_channel 0
    }
  }
  if {!$faces_channel} {
    fail srams "sram $name faces another sram with its pins"
  }
  if {!$backed} {
    fail srams "sram $name has no partner back to back"
  }
}
pass "[llength $macros] srams checked on the north edge"

check_chains $scan_chains [file dirname $::env(CHECK_ODB)]/sync_flops.txt
