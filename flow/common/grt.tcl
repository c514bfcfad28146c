source flow/common/session.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
source flow/common/report.tcl

set timing_corners $repair_corners
load_stage 5_cts
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
set_dont_use $platform_dont_use

# global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# overflow left after the rip-up rounds goes on to the detailed router, counted here
global_route -congestion_iterations $route_iterations -allow_congestion -congestion_report_file [report_file route_congestion.rpt] -verbose
set overflow 0
if {[file exists [report_file route_congestion.rpt]]} {
  set handle [open [report_file route_congestion.rpt]]
  set overflow [regexp -all -line {^violation} [read $handle]]
  close $handle
}
puts "route: $overflow congestion markers after the global route"
estimate_parasitics -global_routing
report_stage global_route

# repair on the routed estimate, with the scan enable and test mode free as at the tree
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# where a block sets hold_setup_margin, hold buffers go in only where the path keeps
# that much setup slack
set hold_setup_args {}
if {[info exists hold_setup_margin]} {
  set hold_setup_args [list -setup_margin $hold_setup_margin]
}
# a hold repair that runs out of buffers leaves its misses to the next stage
if {[catch {repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_args -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
read_constraints sdc/${design}_func.sdc

# the moved and new cells' nets are routed again; the first route needed extra rounds
# to clear its last overflow, which the incremental one does not run, so a few
# overflowing gcells are left to the detailed router and counted here
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [report_file route_congestion_incremental.rpt]
check_placement -verbose
set overflow 0
if {[file exists [report_file route_congestion_incremental.rpt]]} {
  set handle [open [report_file route_congestion_incremental.rpt]]
  set overflow [regexp -all -line {^violation} [read $handle]]
  close $handle
}
puts "route: $overflow congestion markers after the incremental route"
estimate_parasitics -global_routing
report_stage global_route_repaired

# fill and decap go in ahead of the detailed router, so that it sees them
set fillers {}
foreach tag $platform_vt_tags {
  foreach cell $platform_fillers {
    lappend fillers [regsub {_L$} $cell _$tag]
  }
}
filler_placement $fillers
global_connect
check_supplies
save_stage 6_grt
