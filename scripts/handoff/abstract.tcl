source flow/common/session.tcl

# the top's setup names its slow corner alone, so each hardened block's model of this
# corner is named here; without it a block would be read at tt and ff as a box without arcs
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
foreach child $blackboxes {
  dict set block_libs $corner [file dirname $out]/$child/abstract/${child}_$corner.lib
}
load_stage final

set views $::env(HANDOFF_VIEWS)
file mkdir $views
set ::timing_view 1
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the extraction reaches the timer only through a SPEF
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.partial
file rename -force $views/${design}_$corner.lib.partial $views/${design}_$corner.lib
if {$::env(HANDOFF_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.partial
  file rename -force $views/$design.lef.partial $views/$design.lef
  write_abstract_lef $views/${design}_full.lef.partial
  file rename -force $views/${design}_full.lef.partial $views/${design}_full.lef
}
