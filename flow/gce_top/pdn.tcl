add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top cells: rails on M1 and M2, M5 and M6 straps as in the slot
# M8 runs over every M6 strap of both slot rows (VSS at 4.32 um past each 8.64 um
# step, VDD on the step); M6 and M8 meet only through narrow M7 straps, because a
# direct M6 to M8 stack puts an M7 bar along every strap and leaves M7 no vertical
# track across a slot; M9 crosses M8 and carries the pins
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 3.336 -pitch 6.912 -offset 0.648
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 3.78
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 8.096 -pitch 17.28 -offset 4.32 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 3.32 -pitch 8.64 -offset 3.78 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 7.04 -pitch 17.28 -offset 8.424 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slots: M7 straps of their own, a VSS and VDD pair every 18.144 um from each slot's
# edge, so that every slot has landings within 1.3 um of both pin ends and the centre.
# Sign-off draws a slot's current from those points of its M6 pins, which carry
# 1.3 ohm/um. The core's 17.28 um pitch does not divide the 153.792 um slot step, and
# left them up to 16.6 um from a landing in half the slots (17.9 mV on VDD, 16.9 mV
# on VSS).
# The halo keeps the core's straps from each
# slot. At 1.08 um (four rows), and at 1 um, the core grid ended on the centre line of
# the spine's last VSS rail (y = 197.64 um), the M5 straps stopped at the rail below
# (197.12 um), and that rail, fed only from the channels, dropped 403 mV at sign-off
# (record r16); at 0.54 um (two rows, no cells in them) the straps reach 197.66 um
# (a grid stage run from record r19's floorplan)
define_pdn_grid -name slot -macro -cells gce_slot -halo 0.54
add_pdn_stripe -grid slot -layer M7 -width 0.544 -spacing 0.368 -pitch 18.144 -offset 0.38
add_pdn_connect -grid slot -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slot -layers {M7 M8}

pdngen
