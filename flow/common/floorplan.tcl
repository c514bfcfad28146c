source flow/common/session.tcl
source flow/common/scan.tcl

read_physical_views
read_timing_views
read_verilog $out/1_synth.v
link_design $design

source flow/$block/floorplan.tcl

# scan flops go in before placement, in chains by name until placement orders them
scan_swap_flops
scan_stitch $scan_chains 1

report_design_area
save_stage 2_floorplan
