source flow/common/session.tcl

load_stage 2_floorplan
source flow/$block/pdn.tcl

# every supply pin on its net, and each net one connected grid
set block_db [ord::get_db_block]
set unconnected 0
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "pdn: $unconnected supply pins unconnected"
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
