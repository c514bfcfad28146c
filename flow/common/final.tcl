source flow/common/session.tcl

# one corner: the extraction rules have one, and sign-off judges the rest
set timing_corners {ss}
# the detailed route, or the ECO that follows it where a block has one
load_stage $::env(FLOW_FINAL_SOURCE)
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
global_connect
check_supplies
check_constraints

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb.partial
write_def $out/final.def
write_verilog $out/final.v
file rename -force $out/final.odb.partial $out/final.odb

# figures on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source flow/common/report.tcl
report_stage final
report_clock_skew -digits 1 > [report_file final_skew.txt]
