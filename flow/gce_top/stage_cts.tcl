# The top's clock tree: a register tree that the tree builder makes for the top's own
# flops, and a trunk of placed buffers from the north-centre entry down the middle
# channel to the spine's centre and along the spine to a buffer beside each slot's
# clock pin. The register tree hangs from the trunk's entry buffer, and delay buffers
# ahead of the trunk's two halves (or at the register tree's root) bring the slots' pins
# plus the slots' own insertion delay to the top's registers' mean arrival.
#
# Record r10 let the tree builder balance the slots' pins as macro sinks: it clocked the
# pins 312 ps ahead of the registers and left the registers 601 to 765 ps late, and the
# 164 ps of spread took hold repair to its buffer limit.
source flow/common/session.tcl
source flow/$block/clock.tcl
source flow/common/balance.tcl

set timing_corners $repair_corners
load_stage 4_place
read_constraints sdc/${design}_func.sdc
set_routing_rc
set_dont_use $platform_dont_use

# clock wires on M5 rather than the kit's 51 ohm/um estimate
set_wire_rc -clock -layer M5

# each output port gets a buffer of its own, as the inputs did at placement: eight
# outputs met logic with no buffer at sign-off (record r16); the detailed placement
# after the trunk legalises them
buffer_ports -outputs

set block_db [ord::get_db_block]
set trunk_clock [$block_db findNet $cts_trunk_clock]

# the slots' clock pins leave the tree builder and join the trunk afterwards
set slot_pins {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $cts_trunk_clock]
  if {$iterm ne "NULL" && [$iterm getNet] eq $trunk_clock} {
    $iterm disconnect
    lappend slot_pins $iterm
  }
}
puts "cts: [llength $slot_pins] slot clock pins held out of the tree"

# A clock gate's registers split in halves across their longer side until each part
# fits one leaf, or a small subtree where it holds more registers than a leaf. With
# one_leaf set, a part also splits while it holds more registers than a leaf, since it
# gets one leaf buffer and no subtree.
proc split_sinks {sinks size diameter {one_leaf 0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {[llength $sinks] <= $size ? $diameter : 2 * $diameter}]
  set fits [expr {!$one_leaf || [llength $sinks] <= $size}]
  if {[llength $sinks] < 2 || ($fits && $width <= $reach && $height <= $reach)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $size $diameter $one_leaf] \
    [split_sinks [lrange $sorted $half end] $size $diameter $one_leaf]]
}

proc centre_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Record r22's clock-pin slew miss was a gated gather branch, one buffer for eight
# registers over 120 um, and record r19's copy of every large gate, one copy a leaf, lost
# 22 ns of TNS with 302 copies a leaf behind the others. Each clock gate now stands at its
# registers' centre, and only a gate whose registers spread past a leaf's reach (or a
# small subtree's, for more than a leaf's registers) gets copies, one for each part, which
# the tree builder then balances as sinks of the tree above.
proc place_clock_gates {size diameter} {
  set block_db [ord::get_db_block]
  set copies 0
  set split 0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set parts [split_sinks $sinks $size $diameter]
    set k 0
    foreach part $parts {
      lassign [centre_of $part] x y
      if {$k == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block_db $master [$inst getName]_copy_$k]
        foreach pin {CLK ENA SE} {
          set input [[$inst findITerm $pin] getNet]
          if {$input ne "NULL"} {
            [$gate findITerm $pin] connect $input
          }
        }
        set part_net [odb::dbNet_create $block_db [$net getName]_copy_$k]
        $part_net setSigType CLOCK
        [$gate findITerm GCLK] connect $part_net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $part_net
        }
        incr copies
      }
      $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $gate setPlacementStatus PLACED
      incr k
    }
    if {[llength $parts] > 1} {
      puts "cts: [$inst getName] split into [llength $parts] gates for [llength $sinks] registers"
      incr split
    }
  }
  puts "cts: clock gates at their registers' centre, $split split into $copies copies"
}
place_clock_gates $cts_cluster_size $cts_cluster_diameter

# Record r22's fabric-clock leaf of the AHB registers came 121 ps late behind a long-wire
# buffer (wire22167, 68.6 fF) that -repair_clock_nets put inside the tree before the branch
# buffers moved to their loads. The tree gets no repair buffers: short upper nets come
# from that move instead. Levels are balanced across the clock gates.
# The tree's nets get no non-default rule: the global router drops such a rule one
# congested net at a time and starts its rip-up rounds again after each (GRT-0273), so
# that on this top (over 4,000 clock nets) its first call did not end in 90 minutes
# (record r29, run H; record r30)
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -apply_ndr none

# a tree buffer's height above the registers: a leaf buffer is 1
proc tree_height {name tree heightVar} {
  upvar $heightVar height
  if {[dict exists $height $name]} {
    return [dict get $height $name]
  }
  set h 1
  foreach iterm [dict get $tree $name] {
    set load [[$iterm getInst] getName]
    if {[dict exists $tree $load]} {
      set h [expr {max($h, 1 + [tree_height $load $tree height])}]
    }
  }
  dict set height $name $h
  return $h
}

# The tree builder places a branch buffer on its topology's branch point, which can lie
# far from the buffers it drives: in record r16, clkbuf_3_5_0 stood about 90 um from the
# 18 leaf buffers of the scoreboard's column counters, its net was routed over about
# 210 um (M4 and M5), the leaves' inputs read 438 ps of slew at sign-off and their
# 470 registers came 100 ps after the tree's median on the tree's own estimate (the
# placed top of record r13, probed again in record r18). Each tree buffer that drives
# other tree buffers moves to the centre of its loads where it stands more than 20 um
# from it, lowest branches first, so that the long wire carries one buffer's input
# rather than a whole branch; a centre over a slot leaves the buffer where it is.
proc centre_tree_buffers {max_distance} {
  set block_db [ord::get_db_block]
  set blocks {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  # tree buffers and the tree buffers each drives
  set tree {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"
        || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    dict set tree $name $loads
  }
  # height above the registers: a leaf buffer is 1
  set height {}
  foreach name [dict keys $tree] {
    tree_height $name $tree height
  }
  set order [lsort -integer -stride 2 -index 1 $height]
  set moved 0
  foreach {name h} $order {
    if {$h < 2} {
      continue
    }
    set inst [$block_db findInst $name]
    set loads [dict get $tree $name]
    set xs 0.0
    set ys 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set cx [expr {round($xs / [llength $loads])}]
    set cy [expr {round($ys / [llength $loads])}]
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    if {$distance <= $max_distance} {
      continue
    }
    set over_block 0
    foreach box $blocks {
      if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
        set over_block 1
      }
    }
    if {$over_block} {
      puts [format "cts: %s stays, %.1f um from the centre of its %d loads, which lies over a block" $name $distance [llength $loads]]
      continue
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    puts [format "cts: %s (height %d) moves %.1f um to the centre of its %d loads" $name $h $distance [llength $loads]]
    incr moved
  }
  puts "cts: $moved tree buffers moved to their loads"
}
centre_tree_buffers 20.0

# Early leaves come up to the tree's median in small steps. The common balance
# (flow/common/balance.tcl) puts a buffer between a leaf and its registers, which adds
# that buffer's delay into the whole leaf, about 50 ps here: on the placed top of record
# r13 (probed in record r18) the leaves it moved landed 40 to 55 ps past the median,
# 1,500 registers in all. Here small buffers go ahead of each early leaf's driver, where
# each drives one input pin (about 20 ps a step), as many in a row as the leaf's gap asks
# for, until every leaf comes within the window of the target, a percentile of the
# sinks' arrivals. The median served better than the 90th percentile, which the clock
# gates' late branches set (record r18: 5,800 against 6,814 hold endpoints under the
# margin before repair, and 470 against 2,260 step buffers).
proc balance_leaf_inputs {clock corner buffer step window percentile passes} {
  set block_db [ord::get_db_block]
  set inserted 0
  set target ""
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set by_net [clock_leaf_arrivals $clock $corner]
    set all {}
    dict for {net sinks} $by_net {
      foreach sink $sinks {
        lappend all [lindex $sink 1]
      }
    }
    set all [lsort -real $all]
    if {$target eq ""} {
      set target [lindex $all [expr {int($percentile * ([llength $all] - 1))}]]
    }
    set early {}
    dict for {net sinks} $by_net {
      set times [lmap sink $sinks {lindex $sink 1}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$mean < $target - $window} {
        dict set early $net [expr {$target - $mean}]
      }
    }
    puts [format "balance: pass %d, %d sinks from %.1f to %.1f ps, target %.1f, %d leaves early" \
      $pass [llength $all] [lindex $all 0] [lindex $all end] $target [dict size $early]]
    if {[dict size $early] == 0} {
      break
    }
    dict for {net_name gap} $early {
      # the database's net, through the timer's (their names escape bus indices apart)
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex [dict get $by_net $net_name] 0 0]]]]
      if {$net eq "NULL" || $net eq ""} {
        error "balance: no net $net_name in the database"
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        puts "balance: $net_name has no driving cell, left as it stands"
        continue
      }
      # the driver's clock input: a buffer's A, a clock gate's CLK
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        puts "balance: no clock input on [$driver getName], left as it stands"
        continue
      }
      lassign [$input getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      # a step at a time, each new buffer ahead of the last: at most four a pass
      set count [expr {min(4, max(1, int(($gap + $step / 2.0) / $step)))}]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] \
          -location $location -buffer_name clkstep_$inserted -net_name clknet_step_$inserted
        incr inserted
        # the new buffer now drives that input: the next step goes ahead of its own
        set step_buffer ""
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set step_buffer [$iterm getInst]
          }
        }
        set input [$step_buffer findITerm A]
      }
    }
    detailed_placement
  }
  puts "balance: $inserted step buffers"
}

# the register tree's roots: what the tree builder hung on the port's net
set register_roots {}
foreach iterm [$trunk_clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
puts "cts: register tree roots [lmap iterm $register_roots {[$iterm getInst] getName}]"

# a placed buffer with a new output net; the detailed placer legalises it later
proc trunk_buffer {name master x y input} {
  set block_db [ord::get_db_block]
  set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block_db ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the trunk's points follow from the entry pin and the slots' pins
set entry [lindex [$trunk_clock getBTerms] 0]
set entry_box [$entry getBBox]
set entry_x [ord::dbu_to_microns [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]]
set pin_points [lmap iterm $slot_pins {pin_xy $iterm}]
set spine_y [expr {[tcl::mathop::+ {*}[lmap p $pin_points {lindex $p 1}]] / [llength $pin_points]}]
set west_x {}
set east_x {}
foreach p $pin_points {
  if {[lindex $p 0] < $entry_x} {
    lappend west_x [lindex $p 0]
  } else {
    lappend east_x [lindex $p 0]
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# entry buffer just inside the north edge, the centre buffer in the spine under the
# middle channel, and one buffer for each half of the spine between its two slot columns
set entry_y [expr {[ord::dbu_to_microns [[$block_db getCoreArea] yMax]] - 2.0}]
set entry_net [trunk_buffer clktrunk_entry $cts_trunk_root $entry_x $entry_y $trunk_clock]
set centre_net [trunk_buffer clktrunk_centre $cts_trunk_root $entry_x $spine_y $entry_net]
set half_net(west) [trunk_buffer clktrunk_west $cts_trunk_buffer [mean $west_x] $spine_y $centre_net]
set half_net(east) [trunk_buffer clktrunk_east $cts_trunk_buffer [mean $east_x] $spine_y $centre_net]
foreach iterm $slot_pins {
  lassign [pin_xy $iterm] x y
  set half [expr {$x < $entry_x ? "west" : "east"}]
  set name clktrunk_[[$iterm getInst] getName]
  set net [trunk_buffer $name $cts_trunk_leaf $x $y $half_net($half)]
  $iterm connect $net
  puts [format "cts: %s/%s on %s at (%.1f, %.1f), from the %s half" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name $x $y $half]
}

# the register tree hangs from the entry buffer, where the tree builder put its root
# and its latency buffers (moving them to the spine's centre sent the registers' branch
# down the channel and back)
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $entry_net
}

buffer_stranded_registers $cts_delay_buffer

# Repeaters on the tree's long runs along the spine. The global route of run T (record
# r31) took the root's two branches (about 160 um each) round the spine's congestion at
# nearly twice their placed length, 237 ps for a net that the tree's estimate read at
# 128 ps, while the register tree beside it grew by a third of that: 241 ps of skew
# between a gated branch and the register leaves, and the release loop at -256 ps. Each
# load more than the repeater distance from its driver, both in the spine, gets a chain
# of buffers along the line between them, so that a detour adds to short wires only.
proc repeat_long_clock_runs {buffer distance south north} {
  set block_db [ord::get_db_block]
  set runs {}
  foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_xy $driver] x1 y1
    if {$y1 < $south || $y1 > $north} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [pin_xy $iterm] x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$y2 >= $south && $y2 <= $north && $length > $distance} {
        lappend runs [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x1 $y1 $x2 $y2 $length]
      }
    }
  }
  set added 0
  foreach run $runs {
    lassign $run pin x1 y1 x2 y2 length
    set count [expr {int(ceil($length / $distance)) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      set fraction [expr {double($k) / ($count + 1)}]
      set location [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location $location \
        -buffer_name clkrepeat_$added -net_name clknet_repeat_$added
      incr added
    }
    puts [format "cts: %s %.1f um from its driver, %d repeaters" $pin $length $count]
  }
  puts "cts: $added clock repeaters on [llength $runs] runs"
}
set spine_south [expr {$south_margin + $slot_height}]
repeat_long_clock_runs $cts_repeater_buffer $cts_repeater_distance $spine_south [expr {$spine_south + $spine_height}]
set_placement_padding -global -left 0 -right 0
detailed_placement

# port budgets now count from the built tree's mean arrival, once early leaves
# are brought up to the tree's median
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
foreach clock $cts_balanced_clocks {
  balance_leaf_inputs $clock ss $cts_step_buffer $cts_step_delay $cts_balance_window $cts_balance_percentile 6
}

# Registers that take a top port's data or drive a top port, by interface (the port
# name's first word), found forward from each input and back from each output through
# combinational cells; the timer's fan-out search had not ended after four minutes on this top.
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

# Port registers must lie within 5% of the period of the clock's mean arrival
# (Beverley-GCE specification, section Clock structure). Port registers later than the
# window past the clock's mean at the slow corner leave their leaf: those of one
# interface under one upper net are split to a leaf's reach and a leaf's count of
# registers, and each part gets a leaf buffer at its centre on the upper net. The steps
# that follow bring early leaves up.
proc port_register_leaves {clock corner buffer size diameter window} {
  set block_db [ord::get_db_block]
  estimate_parasitics -placement
  global blackboxes
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $blackboxes] $clock] {
    set seconds [expr {[dict exists $corners $corner] ? [dict get $corners $corner] : [lindex [dict values $corners] 0]}]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    dict set arrivals [[$db_pin getInst] getName] [expr {1e12 * $seconds}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late {}
  dict for {name interface} [port_registers] {
    if {![dict exists $arrivals $name] || [dict get $arrivals $name] <= $mean + $window} {
      continue
    }
    set inst [$block_db findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    # the upper net: what drives the register's leaf buffer; a gate's own registers stay
    set leaf_driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_driver [$other getInst]
      }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
      continue
    }
    set leaf_input [$leaf_driver findITerm A]
    if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
      continue
    }
    set upper [$leaf_input getNet]
    lassign [$iterm getAvgXY] found x y
    dict lappend late [list $interface [$upper getName]] [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set index 0
  dict for {key sinks} $late {
    lassign $key interface upper_name
    set upper [$block_db findNet $upper_name]
    if {$upper eq "NULL"} {
      error "cts: no net $upper_name in the database"
    }
    foreach part [split_sinks $sinks $size $diameter 1] {
      lassign [centre_of $part] x y
      set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $buffer] clkbuf_port_${clock}_$index]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $upper
      set net [odb::dbNet_create $block_db clknet_port_${clock}_$index]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "cts: %d %s port registers on clkbuf_port_%s_%d from %s" [llength $part] $interface $clock $index $upper_name]
      incr index
    }
  }
  puts [format "cts: %s mean %.1f ps, %d port leaves for late port registers" $clock $mean $index]
  if {$index > 0} {
    detailed_placement
  }
  return $index
}
foreach clock $cts_balanced_clocks {
  set leaves [port_register_leaves $clock ss $cts_port_leaf_buffer $cts_cluster_size $cts_cluster_diameter \
    $cts_port_window]
  if {$leaves > 0} {
    balance_leaf_inputs $clock ss $cts_step_buffer $cts_step_delay $cts_balance_window $cts_balance_percentile 3
  }
}
# the steps under each clock gate go ahead of its clock pin (flow/gce_top/gate_steps.tcl)
source flow/$block/gate_steps.tcl
lift_gate_steps $cts_step_buffer tree
detailed_placement

# the slots' own insertion at the slow corner, midway between their views' shortest and
# longest clock paths
proc slot_insertion {master} {
  global block_libs
  set handle [open [lindex [dict get $block_libs ss] 0]]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string cat "timing_type : $kind;" {\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "cts: no $kind in the slow view of $master"
    }
    lappend values $value
  }
  return [mean $values]
}

proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set corners [dict get $times $::cts_trunk_clock]
  set seconds [expr {[dict exists $corners $corner] ? [dict get $corners $corner] : [lindex [dict values $corners] 0]}]
  return [expr {1e12 * $seconds}]
}

proc register_mean {corner} {
  lassign [::clock_arrival::measure $::cts_trunk_clock] name pins means
  set seconds [expr {[dict exists $means $corner] ? [dict get $means $corner] : [lindex [dict values $means] 0]}]
  return [expr {1e12 * $seconds}]
}

# delay buffers at the register tree's root until its mean arrival comes within the
# window of the slots' pins plus their insertion, or ahead of the two halves' buffers
# if the registers are the later, until the two meet
set insertion [slot_insertion gce_slot]
set slot_names [lmap iterm $slot_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set added 0
set last_side 0
set last_step 1e9
set last_gap 0.0
for {set step 0} {$step < 60} {incr step} {
  estimate_parasitics -placement
  set slots [mean [lmap name $slot_names {pin_arrival $name ss}]]
  set target [expr {$slots + $insertion}]
  set registers [register_mean ss]
  puts [format "cts: step %d, slot pins %.1f ps + insertion %.1f = %.1f, registers %.1f ps" \
    $step $slots $insertion $target $registers]
  # a step is about a buffer's delay, so the loop stops once the two come within the
  # window or within half the last step, or pass each other (the probes of record r18: a
  # fifth step of 24 ps from 7.8 ps left the slots 16.2 ps past the registers)
  set side [expr {$registers < $target ? -1 : 1}]
  set gap [expr {abs($registers - $target)}]
  if {$step > 0} {
    set last_step [expr {abs($last_gap - $gap)}]
  }
  if {$gap <= $cts_trunk_window || ($step > 0 && ($side != $last_side || $gap <= $last_step / 2.0))} {
    break
  }
  set last_side $side
  set last_gap $gap
  if {$registers < $target} {
    # a small buffer right at the register tree's root: a fine step
    set loads [lmap iterm $register_roots {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lassign [pin_xy [lindex $register_roots 0]] x y
    set cell $cts_delay_buffer
  } else {
    # a root buffer ahead of the two halves, which drives their long wires as the centre
    # buffer did
    set loads {clktrunk_west/A clktrunk_east/A}
    set x $entry_x
    set y [expr {$spine_y + 2.0}]
    set cell $cts_trunk_root
  }
  # the repeaters on the long runs leave the two halves on nets of their own: then each
  # half gets its step at its own input
  set nets [lsort -unique [lmap pin $loads {get_full_name [get_nets -of_objects [get_pins $pin]]}]]
  if {[llength $nets] == 1} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name clktrunk_delay_$added -net_name clktrunk_delay_net_$added
  } else {
    foreach pin $loads {
      lassign [split $pin /] inst_name term_name
      lassign [pin_xy [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name clktrunk_delay_${added}_$inst_name -net_name clktrunk_delay_net_${added}_$inst_name
    }
  }
  if {$registers < $target} {
    # the new buffer drives the old root: it is the root now
    set driver ""
    foreach iterm [[[lindex $register_roots 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set register_roots [list [$driver findITerm A]]
  }
  incr added
  detailed_placement
}
puts "cts: $added trunk delay buffers"

read_constraints sdc/${design}_func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > [report_file cts_skew.txt]
report_clock_latency -digits 1 > [report_file cts_latency.txt]
set handle [open [report_file cts_trunk.txt] w]
foreach name $slot_names {
  puts $handle [format "%-24s %.1f ps" $name [pin_arrival $name ss]]
}
puts $handle [format "%-24s %.1f ps" "slot insertion (view)" $insertion]
puts $handle [format "%-24s %.1f ps" "register mean" [register_mean ss]]
puts $handle "delay buffers $added"
close $handle

# Record r22's sign-off found 104 slew misses at SS on three data nets of 128, 107 and 19
# loads (the gather's output skid valid and two crossbar selects, each on a whole bus),
# which the repairs before routing read as passing on their estimates. A fanout limit
# (the SDC sets none) gives such nets a buffer tree ahead of setup repair. The hold
# delay cells and the two smallest buffers stay out of it: with them a first trial
# strung four weak stages on a crossbar select and left the stage at -473 ps.
set_max_fanout $repair_max_fanout [current_design]
set_dont_use $repair_fanout_dont_use
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $repair_fanout_dont_use

# the scan enable and test mode stay free, as at the global route
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# No hold repair here. Hold is repaired once, at the global route, on the clock that
# its balance leaves: the 5,255 hold buffers that this stage placed on its own estimate
# padded paths that the global route's balance then made the worst (record r34: 314 ps
# of hold cells on the gather's worst path of run E, and -173.5 ps in place of -269.0
# ps at the start of the setup repair with them taken out)
# long two-pin nets along the spine and across the slot rows, and the delay cells' nets,
# left 113 slews over the limit after the global route of record r11: repeaters every
# 100 um at most, with a margin for the routed estimate, while no cell can stand over a slot
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20
read_constraints sdc/${design}_func.sdc
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

source flow/common/report.tcl
report_stage cts

save_stage 5_cts
