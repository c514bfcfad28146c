source flow/common/session.tcl

load_stage 2_floorplan
source flow/$block/pdn.tcl

check_supplies

save_stage 3_pdn
