# Every failing setup endpoint of a stage's database at SS, one path each, as OpenSTA's
# JSON path report (pins with location, arrival, slew and load), for path_anatomy.py.
# Run from the repository root:
#   FLOW_BLOCK=gce_top FLOW_OUT=build/flow/gce_top FLOW_THREADS=1 STAGE=6_grt OUT=<file> \
#     [SPEF=<sign-off's parasitics/slow.spef>] openroad -no_splash -exit scripts/analysis/path_report.tcl
# Without SPEF the global route's estimate is used. Used for records r33 and r34; not part
# of any check.
foreach name {STAGE OUT} {
  if {![info exists ::env($name)]} {
    error "path_report: $name is not set"
  }
}
source flow/common/session.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
set timing_corners {ss}
load_stage $::env(STAGE)
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $grt_clock_layers
  estimate_parasitics -global_routing
}
# the flow's repairs time shift paths too
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format json -fields {fanout cap slew} > $::env(OUT)
