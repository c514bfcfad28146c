# Port-register clock ECO on the routed top: the stage 7_clock between the detailed route
# and the threshold-voltage ECO (flow/common/eco_vt.tcl), in rounds (eco_rounds below;
# mk/flow.mk runs them): each round takes the database of the round before (the first,
# the detailed route) with sign-off's parasitics of it, and writes 7_clock_ROUND.
#
# The specification (section Clock structure) holds each port register within 5% of the
# period (44.4 ps) of the clock's mean arrival at every corner. The tree stage balances
# the registers on estimates (flow/gce_top/stage_cts.tcl, flow/gce_top/stage_grt.tcl),
# and the routed clock can leave whole groups of port registers outside that window:
# on the layout of record r42 a decoder's 129 west registers hung on one port leaf
# buffer and came 67 to 76 ps late at SS, two other decoders' west registers behind
# their clock gates 45 to 62 ps early, and three single registers 50 to 61 ps late on
# long leaf wires. Here, on sign-off's own parasitics of the routed database (its
# parasitics check, run by make ahead of each round) at SS and FF, each group judged at
# the corner where it lies furthest out:
#
#  1. a leaf that drives more registers than a leaf of the tree (24) spreads them over
#     the idle leaf buffers beside it on the same upper net, nearest first;
#  2. a clock gate whose port registers lie early of the target window gets a buffer
#     ahead of its clock pin, the smallest of three threshold voltages that brings them
#     in; one whose port registers lie late gets its own clock cells (the gate, the
#     buffers that serve only its branch, the buffers below it) swapped to SLVT, one at
#     a time, until they come in;
#  3. a single port register still outside the window moves to the nearest leaf net of
#     the same clock gates whose registers lie near the mean, within 40 um; a buffer left
#     with no load goes;
#  4. each hold path that these moves leave short of the hold margin at FF, and that was
#     longer before, gets a delay cell at its endpoint, as long as the setup slack at SS
#     stays above the setup margin or its old value.
#
# Every measure is taken again after each move: a net whose pins change loses its
# parasitics, so that its wire counts as none until the route below; the next round
# measures the moves on their routed wires and mends what they left outside. The report
# lists the figures before and after. Only the new cells are placed and only the
# changed nets are routed again by the global router; the detailed route then takes
# every signal wire out and routes the whole top from the guides in a session of its
# own (below); a round that moves nothing writes its database as it took it.
source flow/common/session.tcl
source flow/$block/clock.tcl

set clock_name core_clk
# the window that the moves aim at, inside the specification's 44.4 ps
set eco_window 40.0
set eco_leaf_size $cts_cluster_size
set eco_reach 50.0
set eco_hold_margin 5.0
set eco_setup_margin 10.0
set eco_step_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_rounds 2
set eco_round $::env(FLOW_CLOCK_ECO_ROUND)
set source $::env(FLOW_CLOCK_ECO_SOURCE)

set timing_corners {ss ff}
load_stage $source
set ::clock_tree_built 1
set_routing_rc
set parasitics $out/clock_eco/round$eco_round/signoff/parasitics
foreach corner $timing_corners {
  if {![file exists $parasitics/[string toupper $corner].spef]} {
    error "clock eco: no parasitics of sign-off at $parasitics/[string toupper $corner].spef"
  }
}
# read twice around the constraints, as in flow/common/eco_vt.tcl: the ports' mean
# arrival is then taken on the wired tree
proc read_parasitics {} {
  global parasitics timing_corners
  foreach corner $timing_corners {
    read_spef -corner $corner $parasitics/[string toupper $corner].spef
  }
}
read_parasitics
read_constraints sdc/${design}_func.sdc
read_parasitics
set block_db [ord::get_db_block]
set db [ord::get_db]
set report [open [report_file clock_eco_round$eco_round.txt] w]
proc say {line} {
  puts "clock eco, round $::eco_round: $line"
  puts $::report $line
}

# register instance name -> arrival (ps) at CORNER, and the mean, as sign-off measures them
proc arrivals {corner} {
  lassign [::clock_arrival::measure $::clock_name] name pins means
  set found {}
  dict for {pin corners} $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    dict set found [[$db_pin getInst] getName] [expr {1e12 * [dict get $corners $corner]}]
  }
  return [list $found [expr {1e12 * [dict get $means $corner]}]]
}

# Registers that take a top port's data or drive a top port, by interface: the same
# search as the tree stage's (flow/gce_top/stage_cts.tcl, port_registers)
proc port_registers {} {
  set block_db [ord::get_db_block]
  set registers {}
  foreach bterm [$block_db getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(scan_|test_mode$)} $name]} {
      continue
    }
    regexp {^([a-z]+[0-9]*)} $name -> interface
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets] > 0} {
      set next {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$inst findITerm CLK] ne "NULL"} {
            if {![string match ICG* [$master getName]]} {
              dict set registers [$inst getName] $interface
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              set other_net [$other getNet]
              if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && ![dict exists $seen [$other_net getName]]} {
                dict set seen [$other_net getName] 1
                lappend next $other_net
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# the clock gates above a clock net, nearest first
proc gates_above {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
    }
    set input [clock_input $driver]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $gates
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc register_clocks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set touched {}
set new_cells {}
proc touch {net} {
  lappend ::touched [$net getName]
}

# the port registers of the clock, with their arrival's distance from the mean
set ports [port_registers]
proc port_offsets {corner} {
  global ports
  lassign [arrivals $corner] times mean
  set offsets {}
  dict for {name interface} $ports {
    if {[dict exists $times $name]} {
      dict set offsets $name [expr {[dict get $times $name] - $mean}]
    }
  }
  return [list $offsets $mean]
}

proc summary {label} {
  foreach corner $::timing_corners {
    lassign [port_offsets $corner] offsets mean
    set worst 0.0
    set worst_name ""
    set over 0
    dict for {name offset} $offsets {
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > 44.445} {
        incr over
      }
    }
    say [format "%s, %s: mean %.1f ps, %d port registers, worst %+.1f ps (%s), %d over 44.4 ps" $label \
      [string toupper $corner] $mean [dict size $offsets] $worst $worst_name $over]
  }
}

# the hold and setup slack of each endpoint, worst first, for the paths short of LIMIT
proc endpoint_slacks {side corner limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_full_name [$path_end pin]]
    if {![dict exists $found $pin]} {
      dict set found $pin [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $found
}

# the port registers by clock gate (or by interface where no gate stands above them)
proc group_table {label} {
  global ports block_db
  foreach corner $::timing_corners {
    lassign [port_offsets $corner] offsets mean
    set groups {}
    dict for {name offset} $offsets {
      set inst [$block_db findInst $name]
      set gates [gates_above [[$inst findITerm CLK] getNet]]
      set key [expr {[llength $gates] > 0 ? "[dict get $ports $name] [lindex $gates 0]" : "[dict get $ports $name] ungated"}]
      dict lappend groups $key $offset
    }
    foreach key [lsort [dict keys $groups]] {
      set values [dict get $groups $key]
      say [format "  %s %s, %-22s %4d registers %+6.1f to %+6.1f ps" $label [string toupper $corner] $key [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

proc slack_summary {label} {
  # both corners in the session: setup binds at SS, hold at FF
  say [format "%s: setup WNS %.1f ps TNS %.1f ps; hold WNS %.1f ps TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

summary "before"
group_table "before"
slack_summary "before, func mode"
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_before [endpoint_slacks min ff 40.0]
set setup_before [endpoint_slacks max ss 40.0]
set_case_analysis 0 [get_ports {scan_en test_mode}]

remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# 1. leaves with more registers than a leaf of the tree
set spread 0
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers [register_clocks $net]
  set driver [driver_of $net]
  if {[llength $registers] <= $eco_leaf_size || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set port_count 0
  foreach iterm $registers {
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      incr port_count
    }
  }
  if {$port_count == 0} {
    continue
  }
  set upper [[clock_input $driver] getNet]
  set idle {}
  foreach iterm [$upper getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $driver || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [output_net $inst]
    if {$below eq ""} {
      continue
    }
    set busy 0
    foreach load [$below getITerms] {
      if {[$load isInputSignal] && ![string match clkload* [[$load getInst] getName]]} {
        set busy 1
      }
    }
    if {!$busy} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    say "[$driver getName] drives [llength $registers] registers and has no idle leaf beside it: left"
    continue
  }
  set cap [expr {int(ceil(double([llength $registers]) / [llength $idle])) + 2}]
  set load {}
  foreach leaf $idle {
    dict set load [$leaf getName] 0
  }
  foreach iterm $registers {
    lassign [xy $iterm] x y
    set best ""
    set best_distance 1e9
    foreach leaf $idle {
      if {[dict get $load [$leaf getName]] >= $cap} {
        continue
      }
      lassign [xy [$leaf findITerm Y]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    dict incr load [$best getName]
    $iterm disconnect
    $iterm connect [output_net $best]
  }
  foreach leaf $idle {
    touch [output_net $leaf]
  }
  say [format "%s drove %d registers (%d of them port registers): spread over %d idle leaves beside it on %s, at most %d each" \
    [$driver getName] [llength $registers] $port_count [llength $idle] [$upper getName] $cap]
  # the emptied leaf goes, and the net above it loses a pin and is routed again
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    touch $upper
  } else {
    touch $net
  }
  incr spread
}
say "$spread overloaded leaves spread"
summary "after the leaves"

# 2. clock gates whose port registers lie outside the window
# each port register's nearest clock gate, taken once: the moves below add no gate
set register_gate {}
dict for {name interface} $ports {
  set inst [$block_db findInst $name]
  set gates [gates_above [[$inst findITerm CLK] getNet]]
  if {[llength $gates] > 0} {
    dict set register_gate $name [lindex $gates 0]
  }
}

# each gate's port registers: the earliest and the latest offset over both corners
proc gate_ranges {} {
  global register_gate timing_corners
  set ranges {}
  foreach corner $timing_corners {
    lassign [port_offsets $corner] offsets mean
    dict for {name offset} $offsets {
      if {![dict exists $register_gate $name]} {
        continue
      }
      set gate [dict get $register_gate $name]
      if {[dict exists $ranges $gate]} {
        lassign [dict get $ranges $gate] low high
        dict set ranges $gate [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
      } else {
        dict set ranges $gate [list $offset $offset]
      }
    }
  }
  return $ranges
}

proc place_step {cell gate index} {
  global new_cells
  lassign [xy [[[ord::get_db_block] findInst $gate] findITerm CLK]] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] -location [list $x $y] \
    -buffer_name clkecostep_${::eco_round}_$index -net_name clknet_ecostep_${::eco_round}_$index
  set inst [driver_of [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]]
  lappend new_cells $inst
  # the new net is a clock net, as the tree's own (the router's clock layers, and the
  # walks up the tree in this script and its next round)
  [[$inst findITerm Y] getNet] setSigType CLOCK
  touch [[$inst findITerm A] getNet]
  touch [[$inst findITerm Y] getNet]
  return $inst
}

# the gate's own clock cells: the gate, the buffers above its clock pin up to the first
# net that also serves another branch, then the buffers below it
proc own_clock_cells {gate} {
  set block_db [ord::get_db_block]
  set inst [$block_db findInst $gate]
  set cells [list $inst]
  set net [[$inst findITerm CLK] getNet]
  # nearest the gate first
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getITerms]] != 2} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[clock_input $driver] getNet]
  }
  set below [list [output_net $inst]]
  while {[llength $below] > 0} {
    set next {}
    foreach net $below {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
          lappend cells $load
          lappend next [output_net $load]
        }
      }
    }
    set below $next
  }
  return $cells
}

proc faster_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base tag]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

set steps 0
set swaps 0
foreach pass {1 2 3 4 5 6 7 8} {
  set moved 0
  dict for {gate range} [gate_ranges] {
    lassign $range low high
    if {$low < -$eco_window && $high < $eco_window} {
      # early: the smallest step that brings the earliest in, else the largest
      foreach cell $eco_step_cells {
        set step [place_step $cell $gate $steps]
        lassign [dict get [gate_ranges] $gate] group_low group_high
        if {$group_low >= -$eco_window || $cell eq [lindex $eco_step_cells end]} {
          say [format "%s: port registers %+.1f to %+.1f ps (SS and FF), a %s ahead of its clock pin (%s): now %+.1f to %+.1f ps" \
            $gate $low $high $cell [$step getName] $group_low $group_high]
          break
        }
        # not enough: take the step out again and try the next size
        set input_net [[$step findITerm A] getNet]
        set output [[$step findITerm Y] getNet]
        [[[ord::get_db_block] findInst $gate] findITerm CLK] disconnect
        odb::dbInst_destroy $step
        odb::dbNet_destroy $output
        [[[ord::get_db_block] findInst $gate] findITerm CLK] connect $input_net
        set ::new_cells [lrange $::new_cells 0 end-1]
        set ::touched [lrange $::touched 0 end-2]
      }
      incr steps
      incr moved
    } elseif {$high > $eco_window && $low > -$eco_window} {
      # late: the gate's own clock cells to SLVT, one at a time, nearest the gate first
      set done 0
      foreach inst [own_clock_cells $gate] {
        set twin [faster_twin $inst]
        if {$twin eq ""} {
          continue
        }
        set from [[$inst getMaster] getName]
        $inst swapMaster $twin
        incr swaps
        set done 1
        say "$gate: port registers [format %+.1f $low] to [format %+.1f $high] ps (SS and FF), [$inst getName] from $from to [$twin getName]"
        break
      }
      if {$done} {
        incr moved
      } else {
        say "$gate: port registers [format %+.1f $low] to [format %+.1f $high] ps (SS and FF), no clock cell left to swap"
      }
    } elseif {$high > $eco_window || $low < -$eco_window} {
      say "$gate: port registers [format %+.1f $low] to [format %+.1f $high] ps (SS and FF), wider than the window: left"
    }
  }
  if {$moved == 0} {
    break
  }
}
say "$steps clock gates stepped later, $swaps clock cells to SLVT"
summary "after the gates"

# 3. single port registers still outside the window at either corner: the nearest leaf
# net of the same clock gates whose registers lie near the mean at both
set register_offsets {}
set leaf_times {}
set means {}
foreach corner $timing_corners {
  lassign [port_offsets $corner] offsets mean
  dict for {name offset} $offsets {
    dict lappend register_offsets $name $offset
  }
  lassign [arrivals $corner] times mean
  dict set leaf_times $corner $times
  dict set means $corner $mean
}
# the offset furthest from the mean over the corners
proc furthest {values} {
  set worst 0.0
  foreach value $values {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}
set leaves {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers [register_clocks $net]
  set driver [driver_of $net]
  if {[llength $registers] == 0 || [llength $registers] >= $eco_leaf_size || $driver eq ""} {
    continue
  }
  set leaf_offsets {}
  foreach corner $timing_corners {
    set times [dict get $leaf_times $corner]
    set sum 0.0
    set count 0
    foreach iterm $registers {
      set name [[$iterm getInst] getName]
      if {[dict exists $times $name]} {
        set sum [expr {$sum + [dict get $times $name]}]
        incr count
      }
    }
    if {$count > 0} {
      lappend leaf_offsets [expr {$sum / $count - [dict get $means $corner]}]
    }
  }
  if {[llength $leaf_offsets] != [llength $timing_corners]} {
    continue
  }
  set points [list [xy [$driver findITerm Y]]]
  foreach iterm $registers {
    lappend points [xy $iterm]
  }
  lappend leaves [list $net [furthest $leaf_offsets] $points [gates_above $net] [llength $registers]]
}
set retapped 0
set slow_leaves {}
dict for {name values} $register_offsets {
  set offset [furthest $values]
  if {abs($offset) <= $eco_window} {
    continue
  }
  set inst [$block_db findInst $name]
  set iterm [$inst findITerm CLK]
  set old [$iterm getNet]
  set domain [gates_above $old]
  lassign [xy $iterm] x y
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf net leaf_offset points gates count
    set distance 1e9
    foreach point $points {
      lassign $point lx ly
      set distance [expr {min($distance, abs($lx - $x) + abs($ly - $y))}]
    }
    if {$net ne $old && $gates eq $domain && abs($leaf_offset) <= $eco_window / 2.0 && $distance <= $eco_reach
        && $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_offset $leaf_offset
    }
  }
  if {$best eq ""} {
    set near {}
    foreach leaf $leaves {
      lassign $leaf net leaf_offset points gates count
      set distance 1e9
      foreach point $points {
        lassign $point lx ly
        set distance [expr {min($distance, abs($lx - $x) + abs($ly - $y))}]
      }
      if {$gates eq $domain && $distance <= 2 * $eco_reach && $net ne $old} {
        lappend near [list [format "%s %+.1f ps %.1f um" [$net getName] $leaf_offset $distance] $distance]
      }
    }
    set near [lmap entry [lrange [lsort -real -index 1 $near] 0 4] {lindex $entry 0}]
    say [format "%s at %+.1f ps: no leaf of its clock gates within %.0f ps of the mean within %.0f um (nearest: %s)" \
      $name $offset [expr {$eco_window / 2.0}] $eco_reach [join $near {; }]]
    if {$offset > 0} {
      lappend slow_leaves $old
    }
    continue
  }
  $iterm disconnect
  $iterm connect $best
  touch $best
  touch $old
  say [format "%s at %+.1f ps moves from %s to %s (registers at %+.1f ps, %.1f um away)" $name $offset \
    [$old getName] [$best getName] $best_offset $best_distance]
  incr retapped
  # a buffer left with no load goes, and the one above it if that is left with none
  set net $old
  while {[llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[clock_input $driver] getNet]
    say "  [$driver getName] drives nothing now and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    touch $upper
    set net $upper
  }
}
say "$retapped single port registers moved to other leaves"

# a late register left on its leaf: the leaf's own clock cells (its buffer and the
# buffers above it that serve it alone) to SLVT, one at a time, until it comes in
proc leaf_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[clock_input $driver] getNet]
    if {[llength [$net getITerms]] != 2} {
      break
    }
  }
  return $cells
}
foreach net [lsort -unique $slow_leaves] {
  set names {}
  foreach iterm [register_clocks $net] {
    set name [[$iterm getInst] getName]
    if {[dict exists $ports $name]} {
      lappend names $name
    }
  }
  foreach inst [leaf_cells $net] {
    set high -1e9
    foreach corner $timing_corners {
      lassign [port_offsets $corner] offsets mean
      foreach name $names {
        if {[dict exists $offsets $name]} {
          set high [expr {max($high, [dict get $offsets $name])}]
        }
      }
    }
    if {$high <= $eco_window} {
      break
    }
    set twin [faster_twin $inst]
    if {$twin eq ""} {
      continue
    }
    set from [[$inst getMaster] getName]
    $inst swapMaster $twin
    incr swaps
    say [format "%s: its port registers at up to %+.1f ps (SS and FF), %s from %s to %s" [$net getName] $high [$inst getName] $from [$twin getName]]
  }
}
summary "after the single registers"

# 4. hold paths that the moves left short at FF: a delay cell at the endpoint, in up to
#    three passes, each on the timing that the one before left
unset_case_analysis [get_ports {scan_en test_mode}]
set delays 0
foreach pass {1 2 3} {
  set added 0
  dict for {pin slack} [endpoint_slacks min ff $eco_hold_margin] {
    set before [expr {[dict exists $hold_before $pin] ? [dict get $hold_before $pin] : 40.0}]
    if {$slack >= $before - 0.5} {
      continue
    }
    set sta_pin [get_pins $pin]
    set setup_old [expr {[dict exists $setup_before $pin] ? [dict get $setup_before $pin] : 40.0}]
    set db_pin [sta::sta_to_db_pin $sta_pin]
    lassign [xy $db_pin] x y
    set net [$db_pin getNet]
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $sta_pin -location [list $x $y] \
      -buffer_name holdeco_${eco_round}_$delays -net_name net_holdeco_${eco_round}_$delays
    set inst [driver_of [$db_pin getNet]]
    touch $net
    touch [[$inst findITerm Y] getNet]
    set setup_now [get_property $sta_pin slack_max]
    if {$setup_now < min($setup_old, $eco_setup_margin)} {
      # the setup side cannot give the time: the cell comes out again
      set output [[$inst findITerm Y] getNet]
      $db_pin disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      $db_pin connect $net
      say [format "hold at %s %.1f ps at FF (%.1f before): a delay cell would leave setup at %.1f ps at SS, left" $pin $slack $before $setup_now]
      continue
    }
    lappend new_cells $inst
    say [format "hold at %s %.1f ps at FF (%.1f before): %s ahead of it, setup %.1f ps at SS" $pin $slack $before \
      [$inst getName] $setup_now]
    incr delays
    incr added
  }
  if {$added == 0} {
    break
  }
}
say "$delays delay cells for hold"
set hold_after [endpoint_slacks min ff 0.0]
say "hold endpoints under 0 ps at FF: [dict size $hold_after] (before: [llength [lmap {pin slack} $hold_before {expr {$slack < 0 ? 1 : [continue]}}]])"
set_case_analysis 0 [get_ports {scan_en test_mode}]
summary "after the hold cells"
group_table "after"
slack_summary "after, func mode"
if {[info exists ::env(FLOW_CLOCK_ECO_DRY)]} {
  # a dry run reports the plan on the estimates and writes nothing
  close $report
  exit
}

# only the new cells move in the legalisation
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $held {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# the touched nets' old wires go, and the global router routes them again
set nets_routed 0
foreach name [lsort -unique $touched] {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr nets_routed
}
say "$nets_routed nets routed again, [llength $new_cells] new cells"
close $report
global_route -end_incremental
set fillers {}
foreach tag $platform_vt_tags {
  foreach cell $platform_fillers {
    lappend fillers [regsub {_L$} $cell _$tag]
  }
}
filler_placement $fillers
# the database keeps no supply rules: the new cells and fillers join the rails by the
# power grid's rules (flow/gce_top/pdn.tcl)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# the detailed route in a session of its own, as the slot's hold ECO
# (flow/common/eco_hold.tcl): on the routed wires the router's first pass takes a via of
# a routed net on its own pin's M2 bar for that pin's connection, and stops with DRT-1231
# (no access point) where the bar's access points lie in another routing window; on the
# slot's routed database (record r45) it stopped that way 17 minutes into its first pass, on
# the scan-enable pin of record r28, far from any moved cell. So every signal wire goes,
# the global route's guides stay, and the router routes the whole top again from them.
# A round that changed no net keeps its database as it took it.
if {$nets_routed == 0} {
  puts "clock eco, round $eco_round: no net changed, no detailed route"
  save_stage 7_clock_$eco_round
} else {
  set work $out/clock_eco/round$eco_round
  write_db $work/groute.odb
  set script $work/route.tcl
  set handle [open $script w]
  puts $handle "source flow/common/platform.tcl"
  puts $handle "set block $block"
  puts $handle "source flow/$block/setup.tcl"
  puts $handle "set_thread_count $::env(FLOW_THREADS)"
  puts $handle "foreach lib \[platform_cell_libs ss\] { read_liberty \$lib }"
  puts $handle "read_db $work/groute.odb"
  puts $handle "set cleared 0"
  puts $handle "foreach net \[\[ord::get_db_block\] getNets\] {"
  puts $handle "  if {!\[\$net isSpecial\] && \[\$net getSigType\] ni {POWER GROUND} && \[\$net getWire\] ne \"NULL\"} {"
  puts $handle "    odb::dbWire_destroy \[\$net getWire\]"
  puts $handle "    incr cleared"
  puts $handle "  }"
  puts $handle "}"
  puts $handle "puts \"clock eco, round $eco_round: the wires of \$cleared nets go ahead of the detailed route\""
  puts $handle "source \$platform_dir/setRC.tcl"
  puts $handle "set_routing_layers -signal \$min_route_layer-\$max_route_layer -clock M4-\$max_route_layer"
  puts $handle "detailed_route -output_drc [report_file clock_eco_round${eco_round}_drc.rpt] -droute_end_iter 64 -verbose 1"
  puts $handle "write_db $out/7_clock_$eco_round.odb.partial"
  close $handle
  exec openroad -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/7_clock_${eco_round}_route.log $script \
    > $out/logs/7_clock_${eco_round}_route.out 2>@ stderr
  file rename -force $out/7_clock_$eco_round.odb.partial $out/7_clock_$eco_round.odb
}

