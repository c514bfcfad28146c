set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $platform_site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# srams
# sorted by name the macros pair up as the two halves of each bank, then the chroma
# bank with the neighbour line; each pair stands back to back on the north edge,
# the west one in R0 with its pins to the west, the east one mirrored
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set pair_count [expr {[llength $macros] / 2}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set channel [expr {($core_width - 2 * $pair_count * $macro_width) / ($pair_count + 1)}]
set pair 0
foreach {west east} $macros {
  set x [expr {$core_margin_x + $channel + $pair * (2 * $macro_width + $channel)}]
  foreach inst [list $west $east] orient {R0 MY} offset [list 0 $macro_width] {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $offset}] [expr {$core_top - $height}]] -orientation $orient
    $inst setPlacementStatus FIRM
  }
  incr pair
}
puts "floorplan: [llength $macros] srams in $pair_count pairs, channels [format %.3f $channel] um"

# keep-outs: hard placement blockages round each sram, rows cut to match by the taps
set macro_halo 1.08
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set blockage [odb::dbBlockage_create $block \
    [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
    [expr {min([ord::microns_to_dbu $die_width], [$box xMax] + $halo)}] [expr {min([ord::microns_to_dbu $die_height], [$box yMax] + $halo)}]]
}

# pins
# the spine edge (south) carries the block input on the west, clock, reset, scan and
# configuration in the middle, completion and pixels on the east; seams enter west, leave east
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:2-[expr {$middle - 8}] -pin_names [get_ports blk_*]
set_io_pin_constraint -region bottom:[expr {$middle - 8}]-[expr {$middle + 8}] \
  -pin_names [get_ports {cfg_* core_rst_n scan_* test_mode}]
set_io_pin_constraint -region bottom:[expr {$middle + 8}]-[expr {$die_width - 2}] -pin_names [get_ports {pix_* done}]
set_io_pin_constraint -region left:2-[expr {$die_height - 2}] -pin_names [get_ports seam_in_*]
set_io_pin_constraint -region right:2-[expr {$die_height - 2}] -pin_names [get_ports seam_out_*]
place_pin -pin_name $clock_port -layer $pin_layer_across -location [list $middle 0] -pin_size {0.024 0.192}
place_pins -hor_layers $pin_layer_up -ver_layers $pin_layer_across -min_distance 0.192 -corner_avoidance 2

# well taps
tapcell -distance 25 -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
