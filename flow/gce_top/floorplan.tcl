set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $platform_site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# slots
# the ring runs west to east along the north row (u_slot0 to u_slot3, upright) and
# east to west along the south row (u_slot4 to u_slot7, turned by 180 degrees),
# so every seam hop joins neighbours; both rows face the spine with their pin edge
set south_row_y $margin_height
set north_row_y [expr {$margin_height + $slot_height + $spine_height}]
set slots [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "gce_slot" ? $inst : [continue]}}]
foreach inst $slots {
  regexp {(\d+)$} [$inst getName] -> index
  if {$index < 4} {
    set column $index
    set y $north_row_y
    set orient R0
  } else {
    set column [expr {7 - $index}]
    set y $south_row_y
    set orient R180
  }
  set x [expr {$strip_width + $column * ($slot_width + $channel_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
puts "floorplan: [llength $slots] slots placed"

# keep-outs: rows stop short of every slot
set slot_halo 1.08
foreach inst $slots {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $slot_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# channels between slot columns carry wires only
for {set column 1} {$column < 4} {incr column} {
  set x [expr {$strip_width + $column * ($slot_width + $channel_width) - $channel_width}]
  foreach y [list $south_row_y $north_row_y] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu [expr {$x + $channel_width}]] [ord::microns_to_dbu [expr {$y + $slot_height}]]
  }
}

# pins: decoders west, pixel outputs east, registers, interrupt, clocks, reset and scan north
# core_clk enters at the centre of the north edge, over the middle channel
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region left:2-[expr {$die_height - 2}] -pin_names [get_ports dec*]
set_io_pin_constraint -region right:2-[expr {$die_height - 2}] -pin_names [get_ports rgba*]
set_io_pin_constraint -region top:[expr {$middle - 60}]-[expr {$middle + 60}] \
  -pin_names [get_ports {ahb_* irq fabric_clk core_rst_n scan_* test_mode}]
place_pin -pin_name $clock_port -layer $pin_layer_across -location [list $middle $die_height] -pin_size {0.024 0.192}
place_pins -hor_layers $pin_layer_up -ver_layers $pin_layer_across -min_distance 0.096 -corner_avoidance 2

# well taps
tapcell -distance 25 -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
  -halo_width_x $slot_halo -halo_width_y $slot_halo
