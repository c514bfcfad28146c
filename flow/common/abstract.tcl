source flow/common/session.tcl

# one corner a session: with several loaded, every view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
set stage $::env(FLOW_STAGE)
load_stage $stage
file mkdir $out/abstract

# the views are written without port drivers
set ::timing_view 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $out/abstract/${design}_$corner.lib.partial
file rename -force $out/abstract/${design}_$corner.lib.partial $out/abstract/${design}_$corner.lib
if {$::env(FLOW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef.partial
  file rename -force $out/abstract/$design.lef.partial $out/abstract/$design.lef
}
