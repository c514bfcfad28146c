source flow/common/session.tcl
source flow/$block/clock.tcl

# one corner a session: with the slow and fast corners in one, the fast corner's
# slack moved by up to 10.8 ps against sign-off's, and the ports' mean clock arrival
# took a register that suits both
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
load_stage final
set ::clock_tree_built 1
set_routing_rc
read_spef $out/final.spef
read_constraints sdc/${design}_func.sdc
read_spef $out/final.spef

source flow/common/report.tcl
report_stage final_$corner
