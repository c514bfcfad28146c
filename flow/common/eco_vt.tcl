# Setup ECO on the routed database by threshold voltage: the top's 8_eco stage between
# the detailed route and the final stage.
#
# The kit's LVT, RVT and SLVT cells of one function and size share their outline, pins
# and blockages and differ only in their implant layers, so a cell swapped for its SLVT
# twin keeps every wire: no cell moves and nothing is routed again. The specification
# allows SLVT up to 32% of a level's cells; the top's repair left 5.65% (record r16).
# Each cell on a path short of the setup margin at SS, as sign-off's own parasitics of
# this routed database show them (its parasitics check, run by make ahead of this
# stage), becomes SLVT, until no path short of the margin has a cell left to swap. A
# faster cell shortens hold paths as well: each corner in turn then takes back the
# swaps on every path that the swaps leave short of the hold margin. A path still short
# of it then gets one cell slower, its RVT twin (LVT and SLVT cells only), a round at a
# time; the SS session takes back any such cell that a setup path short of the setup
# margin holds, and writes the database.
#
# Left as they are: clock-tree cells and clock gates (the tree's balance and its
# clock-pin slew), the synchronizers' registers (their settling time), hardened blocks
# and SRAMs, and physical cells.
source flow/common/session.tcl
source flow/$block/clock.tcl

set eco_setup_margin 10.0
set eco_hold_margin 5.0
set eco_rounds 8

# one corner a session, as sign-off reads them (flow/common/eco_hold.tcl): setup at SS,
# then hold at FF, TT and SS
set step $::env(FLOW_ECO_STEP)
set corner [dict get {setup ss hold_ff ff hold_tt tt hold_ss ss} $step]
set timing_corners [list $corner]
# the routed database that the ECO takes (mk/flow.mk): the port-register clock ECO's
load_stage $::env(FLOW_ECO_SOURCE)
set ::clock_tree_built 1
set_routing_rc
set spef $out/eco/signoff/parasitics/[string toupper $corner].spef
if {![file exists $spef]} {
  error "eco: no parasitics of sign-off at $spef"
}
# the constraints go between two reads of the parasitics, as sign-off reads them: read
# ahead of them, the ports' mean clock arrival took a register of the unwired tree, and
# the AHB inputs read 4.0 ps short of sign-off's hold slack at FF
read_spef $spef
read_constraints sdc/${design}_func.sdc
read_spef $spef
set block_db [ord::get_db_block]
set db [ord::get_db]

set sync {}
set handle [open $out/sync_flops.txt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    dict set sync $line 1
  }
}
close $handle

proc slack_summary {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# the twin of a cell that may be swapped, of the threshold voltage TO (SL or R), from one
# of the tags FROM; or "" for a cell that stays
proc vt_twin {inst from to} {
  global db sync
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base tag] || $tag ni $from} {
    return ""
  }
  if {[string match ICG* $base] || [[$inst getMaster] getType] ne "CORE" || [dict exists $sync [$inst getName]] \
        || [string match {*u_sync*.stage\[*} [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [$db findMaster ${base}_ASAP7_75t_$to]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    # a port's pin belongs to the top instance, which has no instance in the database
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

proc read_swaps {file} {
  global out
  set swaps {}
  if {![file exists $out/eco/$file]} {
    return $swaps
  }
  set handle [open $out/eco/$file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      dict set swaps [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $handle
  return $swaps
}

proc write_swaps {file swaps} {
  global out
  set handle [open $out/eco/$file w]
  dict for {name masters} $swaps {
    puts $handle [list $name {*}$masters]
  }
  close $handle
}

if {$step eq "setup"} {
  puts "eco: before, at SS: [slack_summary]"
  set swaps {}
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $eco_setup_margin] {
      foreach inst [path_insts $path_end] {
        set twin [vt_twin $inst {R L} SL]
        if {$twin eq ""} {
          continue
        }
        dict set swaps [$inst getName] [list [[$inst getMaster] getName] [$twin getName]]
        $inst swapMaster $twin
        incr count
      }
    }
    puts "eco: round $round, $count cells to SLVT: [slack_summary]"
    if {$count == 0} {
      break
    }
  }
  write_swaps vt_swaps.txt $swaps
  puts "eco: [dict size $swaps] cells to SLVT at SS"
  exit
}

# a hold corner: the swaps so far, then back on every path short of the hold margin,
# in both modes (the shift mode's hold paths are the func mode's with the enable free)
unset_case_analysis [get_ports {scan_en test_mode}]
proc apply_swaps {swaps} {
  global block_db db
  dict for {name masters} $swaps {
    set inst [$block_db findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    $inst swapMaster [$db findMaster [lindex $masters 1]]
  }
}
# a swap taken back on every path of DELAY (min or max) short of MARGIN that holds one
proc take_back {swaps delay margin what} {
  global db eco_rounds corner
  set undone 0
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $margin] {
      foreach inst [path_insts $path_end] {
        set name [$inst getName]
        if {[dict exists $swaps $name]} {
          $inst swapMaster [$db findMaster [lindex [dict get $swaps $name] 0]]
          set swaps [dict remove $swaps $name]
          incr count
        }
      }
    }
    incr undone $count
    puts "eco: round $round, $count $what taken back: [slack_summary]"
    if {$count == 0} {
      break
    }
  }
  puts "eco: $undone $what taken back at [string toupper $corner], [dict size $swaps] stand"
  return $swaps
}

set swaps [read_swaps vt_swaps.txt]
set slows [read_swaps vt_slow.txt]
apply_swaps $swaps
apply_swaps $slows
puts "eco: [dict size $swaps] cells to SLVT and [dict size $slows] to RVT, at [string toupper $corner]: [slack_summary]"
set swaps [take_back $swaps min $eco_hold_margin "swaps to SLVT"]
write_swaps vt_swaps.txt $swaps

# paths still short of the hold margin: one cell a path and round, the one nearest the
# endpoint other than the capturing register, becomes its RVT twin; the SS session takes
# back any of them on a setup path short of the setup margin
set added 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $eco_hold_margin] {
    set end [sta::sta_to_db_inst [[$path_end pin] instance]]
    set pins [[$path_end path] pins]
    for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
      set inst [sta::sta_to_db_inst [[lindex $pins $index] instance]]
      if {$inst eq "NULL" || $inst eq $end || [dict exists $swaps [$inst getName]]} {
        continue
      }
      set twin [vt_twin $inst {L SL} R]
      if {$twin ne ""} {
        dict set slows [$inst getName] [list [[$inst getMaster] getName] [$twin getName]]
        $inst swapMaster $twin
        incr count
        break
      }
    }
  }
  incr added $count
  puts "eco: round $round, $count cells to RVT for hold: [slack_summary]"
  if {$count == 0} {
    break
  }
}
puts "eco: $added cells to RVT for hold at [string toupper $corner], [dict size $slows] in all"
if {$step eq "hold_ss"} {
  set slows [take_back $slows max $eco_setup_margin "swaps to RVT"]
}
write_swaps vt_slow.txt $slows

if {$step eq "hold_ss"} {
  # the last corner: the database with the swaps that stand
  puts "eco: after, at SS: [slack_summary]"
  save_stage 8_eco
}
