source scripts/check_scan.tcl

# area of logic cells, taps and macros in a block, with its core
proc block_areas {block} {
  set areas [dict create logic 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {$type in {CORE_WELLTAP CORE_ENDCAP ENDCAP}} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[string match CORE* $type]} {
      dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set areas core [expr {[um [$core dx]] * [um [$core dy]]}]
  return $areas
}

# starting utilization: the floorplan's cells after the scan swap, before any repair,
# plus the srams, over the core; taps are left out and shown beside it
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "[file dirname $::env(CHECK_ODB)]/2_floorplan.odb"}]
if {![file exists $floorplan_odb]} {
  fail utilization "no floorplan database $floorplan_odb to measure starting utilization"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set start [block_areas [[$floorplan_db getChip] getBlock]]
  set start_core [dict get $start core]
  set utilization [expr {100.0 * ([dict get $start logic] + [dict get $start macros]) / $start_core}]
  set with_taps [expr {100.0 * ([dict get $start logic] + [dict get $start taps] + [dict get $start macros]) / $start_core}]
  set figures [format "%.1f%% at floorplan (cells after scan swap plus SRAMs over core: %.0f + %.0f um2 over %.0f um2; %.1f%% with taps)" \
    $utilization [dict get $start logic] [dict get $start macros] $start_core $with_taps]
  if {abs($utilization - $utilization_target) > 1.0} {
    fail utilization "starting utilization $figures, planned [format %.1f $utilization_target]% within a point"
  } else {
    pass "starting utilization $figures"
  }
  odb::dbDatabase_destroy $floorplan_db
}

# placed utilization after repair, for the record only
set placed [block_areas $block]
puts [format "record: placed utilization %.1f%% after placement repair (cells, taps and SRAMs over core: %.0f + %.0f + %.0f um2 over %.0f um2)" \
  [expr {100.0 * ([dict get $placed logic] + [dict get $placed taps] + [dict get $placed macros]) / [dict get $placed core]}] \
  [dict get $placed logic] [dict get $placed taps] [dict get $placed macros] [dict get $placed core]]

# srams: back to back on the north edge, pin edges toward a channel
set north [um [$core yMax]]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {abs([um [$box yMax]] - $north) > 0.5} {
    fail srams "sram $name is not on the north edge"
  }
  if {$orient ni {R0 MY}} {
    fail srams "sram $name is $orient, planned R0 or MY"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set partner_x [expr {$orient eq "R0" ? [$box xMax] : [$box xMin]}]
  set faces_channel 1
  set backed 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] < [$box yMin]} {
      continue
    }
    if {[$other_box xMin] == $partner_x || [$other_box xMax] == $partner_x} {
      set backed 1
    }
    if {abs([$other_box xMin] - $pin_x) < [ord::microns_to_dbu 4.0] || abs([$other_box xMax] - $pin_x) < [ord::microns_to_dbu 4.0]} {
      set faces_channel 0
    }
  }
  if {!$faces_channel} {
    fail srams "sram $name faces another sram with its pins"
  }
  if {!$backed} {
    fail srams "sram $name has no partner back to back"
  }
}
pass "[llength $macros] srams checked on the north edge"

# supply pins on the highest layer, where the top lands its grid: turned by 180 degrees
# about the outline's centre, each falls on a pin of its own net
set pin_boxes {}
set pin_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set pin_level [expr {max($pin_level, [$layer getRoutingLevel])}]
      dict lappend pin_boxes [$bterm getName] [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set unmatched 0
set supply_pins 0
dict for {net boxes} $pin_boxes {
  foreach box $boxes {
    lassign $box level x1 y1 x2 y2
    if {$level != $pin_level} {
      continue
    }
    set turned [list $level [expr {[$die xMax] + [$die xMin] - $x2}] [expr {[$die yMax] + [$die yMin] - $y2}] \
      [expr {[$die xMax] + [$die xMin] - $x1}] [expr {[$die yMax] + [$die yMin] - $y1}]]
    incr supply_pins
    if {$turned ni $boxes} {
      incr unmatched
      if {$unmatched <= 3} {
        fail supply_symmetry "$net pin at [um $x1],[um $y1] has no $net pin where a turned copy puts it"
      }
    }
  }
}
set pin_layer [expr {$pin_level > 0 ? [[[$block getTech] findRoutingLayer $pin_level] getName] : "none"}]
if {$supply_pins == 0} {
  fail supply_symmetry "no supply pins"
} elseif {$unmatched == 0} {
  pass "$supply_pins supply pins on $pin_layer symmetric under R180"
}

# straps: the centre lines of each net's straps on every layer above the rails, turned by
# 180 degrees, fall on straps of the same net
set strap_lines {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] <= 2} {
        continue
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {[$shape xMin] + [$shape xMax]}]
        set turned [expr {2 * ([$die xMin] + [$die xMax]) - $centre}]
      } else {
        set centre [expr {[$shape yMin] + [$shape yMax]}]
        set turned [expr {2 * ([$die yMin] + [$die yMax]) - $centre}]
      }
      dict set strap_lines "[$net getName] [$layer getName] $centre" $turned
    }
  }
}
set unmatched 0
dict for {key turned} $strap_lines {
  lassign $key net layer centre
  if {![dict exists $strap_lines "$net $layer $turned"]} {
    incr unmatched
    if {$unmatched <= 3} {
      fail supply_symmetry [format "%s strap on %s at %.3f um has no %s strap where a turned copy puts it" $net $layer [um [expr {$centre / 2}]] $net]
    }
  }
}
if {[dict size $strap_lines] == 0} {
  fail supply_symmetry "no supply straps"
} elseif {$unmatched == 0} {
  pass "[dict size $strap_lines] supply strap lines symmetric under R180"
}

check_chains $scan_chains [file dirname $::env(CHECK_ODB)]/sync_flops.txt
