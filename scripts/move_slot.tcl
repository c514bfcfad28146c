read_db $::env(MOVE_ODB)
set inst [[ord::get_db_block] findInst $::env(MOVE_INSTANCE)]
set shift [ord::microns_to_dbu $::env(MOVE_EAST_UM)]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex [$inst getLocation] 0] + $shift}] [lindex [$inst getLocation] 1]
$inst setPlacementStatus $status
write_db $::env(MOVE_OUT)
