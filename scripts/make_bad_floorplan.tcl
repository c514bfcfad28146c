read_db $::env(FLOW_PLACED)
set block [ord::get_db_block]

# a placed slot with one sram moved onto its partner
set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $srams 0]]
set partner [$block findInst [lindex $srams 1]]
set home [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [[$partner getBBox] xMin] [[$partner getBBox] yMin]
$moved setPlacementStatus FIRM
write_db $::env(FLOW_OUT)/moved_macro.odb
$moved setPlacementStatus PLACED
$moved setLocation {*}$home
$moved setPlacementStatus FIRM

# the same slot with one seam input pin moved to the east edge
set bterm [$block findBTerm {seam_in_data[0]}]
set box [[lindex [$bterm getBPins] 0] getBBox]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
place_pin -pin_name {seam_in_data[0]} -layer M4 -location [list $width [ord::dbu_to_microns [$box yMin]]] -pin_size {0.192 0.024}

# and one supply pin on the top's landing layer removed, so its turned copy misses
set lost 0
foreach bpin [[$block findBTerm VDD] getBPins] {
  foreach box [$bpin getBoxes] {
    if {!$lost && [[$box getTechLayer] getName] eq "M6"} {
      odb::dbBox_destroy $box
      set lost 1
    }
  }
}

# and every VDD strap on M5 west of the middle removed, so the grid is no longer symmetric
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape xMax] < $middle} {
      odb::dbSBox_destroy $shape
    }
  }
}
write_db $::env(FLOW_OUT)/moved_pin.odb
