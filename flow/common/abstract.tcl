source flow/common/session.tcl

# one corner a session: with several loaded, every view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
set stage $::env(FLOW_STAGE)
load_stage $stage
file mkdir $out/abstract

# the views are written without port drivers, and from a routed block with its
# built tree, so that the clock pin carries the tree's insertion delay
set ::timing_view 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_constraints sdc/${design}_func.sdc
set_routing_rc
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/abstract/${design}_$corner.lib.partial
file rename -force $out/abstract/${design}_$corner.lib.partial $out/abstract/${design}_$corner.lib
if {$::env(FLOW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef.partial
  file rename -force $out/abstract/$design.lef.partial $out/abstract/$design.lef
}
