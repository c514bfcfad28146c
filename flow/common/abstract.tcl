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
  # the extraction reaches the timer only through a SPEF; without this the model
  # was written with no wire at all, its clock latency 49 ps short at FF
  write_spef $out/abstract/${design}_$corner.spef
  read_spef $out/abstract/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/abstract/${design}_$corner.lib.partial
file rename -force $out/abstract/${design}_$corner.lib.partial $out/abstract/${design}_$corner.lib
# two abstracts: the bloated one (an obstruction over the whole block on each layer it
# uses) keeps the level above's placement and global route off the block, and the full
# one (the block's real shapes) gives the level above's detailed router an access point
# at every pin (the bloated one left one south-edge pin without, record r13); sign-off
# reads the full one, which the routed level above was made with (record r16)
if {$::env(FLOW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef.partial
  file rename -force $out/abstract/$design.lef.partial $out/abstract/$design.lef
  write_abstract_lef $out/abstract/${design}_full.lef.partial
  file rename -force $out/abstract/${design}_full.lef.partial $out/abstract/${design}_full.lef
}
