# The top's detailed route, with the slots' real obstructions.
#
# The slot's views carry a bloated abstract (one obstruction per layer over the whole
# slot, 0.096 um past its south edge), and with it the detailed router finds no access
# point for one south-edge pin of the slot's two unique instances (DRT-0073 on
# u_slot0/blk_tdata[0] and u_slot4/blk_tdata[0]; moving that pin later in the LEF moves
# the error to the next pin along the edge). An abstract of the same routed slot written
# with its real obstruction shapes gives every pin access (record r13). The global route
# keeps the bloated view; this stage writes the globally routed top as DEF and route
# guides, and routes it in a session of its own that reads the slot's full abstract,
# which the slot's flow writes beside its views (flow/common/abstract.tcl).
source flow/common/session.tcl
source flow/$block/clock.tcl

set timing_corners $repair_corners
load_stage 6_grt
file mkdir $out/route
write_def $out/route/6_grt.def
write_guides $out/route/6_grt.guide

# the full abstract of each hardened block, written beside its views by its own flow
set lefs {}
foreach child $blackboxes {
  set lef [file dirname $out]/$child/abstract/${child}_full.lef
  if {![file exists $lef]} {
    error "route: no full abstract of $child at $lef"
  }
  lappend lefs $lef
}

# the route itself: cells' and blocks' views, the design and its guides
set script $out/route/route.tcl
set handle [open $script w]
puts $handle "source flow/common/platform.tcl"
puts $handle "set block $block"
puts $handle "source flow/$block/setup.tcl"
puts $handle "set_thread_count $::env(FLOW_THREADS)"
puts $handle "read_lef \$platform_tech_lef"
puts $handle "foreach lef \[concat \[platform_cell_lefs\] \[platform_macro_lefs\] [list $lefs]\] { read_lef \$lef }"
puts $handle "foreach lib \[platform_cell_libs ss\] { read_liberty \$lib }"
puts $handle "read_def $out/route/6_grt.def"
puts $handle "read_guides $out/route/6_grt.guide"
puts $handle "source \$platform_dir/setRC.tcl"
puts $handle "set_routing_layers -signal \$min_route_layer-\$max_route_layer -clock M4-\$max_route_layer"
puts $handle "detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1"
puts $handle "write_db $out/7_route.odb.partial"
close $handle
exec openroad -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/7_route_detailed.log $script > /dev/null 2>@ stderr
file rename -force $out/7_route.odb.partial $out/7_route.odb
