source flow/common/session.tcl
source flow/common/scan.tcl

load_stage 3_pdn
read_constraints sdc/${design}_func.sdc
set_routing_rc
set_dont_use $platform_dont_use

# the density target stays above the cells' share of the free rows
set block_db [ord::get_db_block]
set row_area 0.0
foreach row [$block_db getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set movable_area 0.0
set fixed_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set row_fill [expr {$movable_area / ($row_area - $fixed_area)}]
set density [expr {min(0.98, max($place_density, $row_fill + 0.06))}]
puts [format "place: cells fill %.1f%% of the free rows, density target %.2f" [expr {100 * $row_fill}] $density]

global_placement -density $density -timing_driven

# chains follow the placement
set chain_report [scan_stitch $scan_chains 0]
set handle [open [report_file scan_chains.txt] w]
puts $handle [join $chain_report "\n"]
close $handle

# the functional constraints hold scan_en and test_mode constant, and repair would leave
# their fanout unbuffered, so it runs without that case analysis, restored after
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs
# a fifth of slew and load in hand: the fast corner's slews on a wide fanout came out
# over the limit at sign-off where the placed estimate had them just under (record r12)
repair_design -slew_margin 20 -cap_margin 20
read_constraints sdc/${design}_func.sdc
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

source flow/common/report.tcl
report_stage place

save_stage 4_place
