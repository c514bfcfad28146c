source flow/common/session.tcl
source flow/$block/clock.tcl

set timing_corners $repair_corners
load_stage 6_grt
set_routing_rc

# detailed route on the layers that set_routing_rc gives
detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter 64 -verbose 1
save_stage 7_route
