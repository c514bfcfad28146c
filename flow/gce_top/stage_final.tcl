source flow/common/session.tcl

# the slow corner here, the fast one in flow/gce_top/final_corner.tcl
set timing_corners {ss}
load_stage $::env(FLOW_FINAL_SOURCE)
set ::clock_tree_built 1
set_routing_rc
global_connect
check_supplies

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb.partial
write_def $out/final.def
write_verilog $out/final.v

# extraction alone leaves the timer without parasitics (record r22's final report read
# +20.1 ps on no wire at all), so they are written out and read back; the constraints
# go between the two reads, as sign-off reads them, so that each port budget counts
# from the register nearest the extracted tree's mean arrival
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
read_constraints sdc/${design}_func.sdc
read_spef $out/final.spef
check_constraints
file rename -force $out/final.odb.partial $out/final.odb

source flow/common/report.tcl
report_stage final
report_clock_skew -digits 1 > [report_file final_skew.txt]
