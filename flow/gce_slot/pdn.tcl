add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, pins on M6
# each strap pattern is symmetric about the outline's centre, so a copy turned
# by 180 degrees puts VDD and VSS where an upright one does
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# the M5 straps stop at the core edge, clear of the M5 pins on the outline; a pair
# every 3.456 um (every other one of r09's 6.912 pitch) halves the rail length between
# via stacks, since r09's drop of 1.379% peaked on the rails beside the srams
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.608 -pitch 3.456 -offset 0.648
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 3.78 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams: their M4 rails meet the M5 straps
define_pdn_grid -name sram -macro -cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
