source flow/common/session.tcl

load_stage 2_floorplan
source flow/$block/pdn.tcl

check_supplies

# unit regions go in after the scan swap, which recreates every flop
source flow/$block/regions.tcl

save_stage 3_pdn
