# a placed slot with one seam input pin moved to the east edge
read_db build/flow/gce_slot/4_place.odb
set block [ord::get_db_block]
set bterm [$block findBTerm {seam_in_data[0]}]
set box [[lindex [$bterm getBPins] 0] getBBox]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
place_pin -pin_name {seam_in_data[0]} -layer M4 -location [list $width [ord::dbu_to_microns [$box yMin]]] -pin_size {0.192 0.024}
write_db $::env(FLOW_OUT)/moved_pin.odb

# and one sram moved onto its partner
set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $srams 0]]
set partner [$block findInst [lindex $srams 1]]
$moved setPlacementStatus PLACED
$moved setLocation [[$partner getBBox] xMin] [[$partner getBBox] yMin]
$moved setPlacementStatus FIRM
write_db $::env(FLOW_OUT)/moved_macro.odb
