# holds a placed database and its block settings to the floorplan and scan plan
source $::env(CHECK_SETUP)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# a miss listed in signoff/pending as check_floorplan_DESIGN_KEY is printed and not counted
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^check_floorplan_(\S+)} $line -> key]} {
      dict set pending $key 1
    }
  }
}

proc fail {key message} {
  global failures pending design
  if {[dict exists $pending ${design}_$key]} {
    puts "PENDING: $message"
    return
  }
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b {tolerance 0.002}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc on_step {value step} {
  set count [expr {round($value / $step)}]
  return [near $value [expr {$count * $step}]]
}

# outline on the placement and routing grid
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {![near $width $die_width] || ![near $height $die_height]} {
  fail outline "outline $width x $height um, planned $die_width x $die_height"
} elseif {![on_step $width 1.728] || ![on_step $height 8.64]} {
  fail outline "outline $width x $height um is off the 1.728 by 8.64 um grid"
} else {
  pass "outline $width x $height um on the 1.728 by 8.64 um grid"
}

# routing layers: the settings against the specification's top layer
set limits [read [open $::env(CHECK_LIMITS)]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  fail layers "no routing top_layer in $::env(CHECK_LIMITS)"
} elseif {$max_route_layer ne $top_layer} {
  fail layers "flow routes up to $max_route_layer, the specification's top layer is $top_layer"
} else {
  pass "flow routes up to $max_route_layer"
}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]

# pins: sides and layers
set bad_sides 0
set bad_layers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {$expected eq "" || $expected ni $sides} {
    incr bad_sides
    if {$bad_sides <= 5} {
      fail pin_sides "pin $name is on the [join $sides ,] edge, planned [expr {$expected eq "" ? "nowhere" : $expected}]"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni [list $pin_layer_across $pin_layer_up]} {
        incr bad_layers
        if {$bad_layers <= 5} {
          fail pin_layers "pin $name on $layer, planned $pin_layer_across or $pin_layer_up"
        }
      }
    }
  }
}
if {$bad_sides == 0} {
  pass "every signal pin on its planned edge"
}
if {$bad_layers == 0} {
  pass "every signal pin on $pin_layer_across or $pin_layer_up"
}

# no signal wire above the top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail layers "$high_wires signal wire shapes above $top_layer"
} else {
  pass "no signal wire above $top_layer"
}

# macros: inside the core, fixed, apart, with keep-outs
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macros "macro $name lies outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail macros "macro $name overlaps [$other getName]"
    }
  }
  set halo [ord::microns_to_dbu 1.0]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= max([$die xMin], [$box xMin] - $halo) && [$blockage yMin] <= max([$die yMin], [$box yMin] - $halo)
        && [$blockage xMax] >= min([$die xMax], [$box xMax] + $halo) && [$blockage yMax] >= min([$die yMax], [$box yMax] + $halo)} {
      set covered 1
    }
  }
  if {!$covered} {
    fail keepouts "macro $name has no keep-out of 1 um"
  }
}
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      incr crowded
      break
    }
  }
}
if {$crowded > 0} {
  fail keepouts "$crowded cells inside keep-outs or channels"
} else {
  pass "[llength $macros] macros fixed inside the die, apart, each with a keep-out, no cell in any"
}

source scripts/check_floorplan_$design.tcl

if {$failures > 0} {
  puts "check_floorplan $design: $failures failures"
  exit 1
}
puts "check_floorplan $design: pass"
