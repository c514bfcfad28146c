proc scan_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc scan_port_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# the flops that synthesis found inside gce_sync, named as the database escapes them
proc scan_sync_flops {} {
  global out
  set names {}
  set handle [open $out/sync_flops.txt]
  foreach name [split [read -nonewline $handle] "\n"] {
    dict set names [string map {[ \\[ ] \\]} $name] 1
  }
  close $handle
  return $names
}

# swap every plain flop outside the synchronizers for its scan twin, with SE on scan_en
proc scan_swap_flops {} {
  set block [scan_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set sync [scan_sync_flops]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $sync $name]} {
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] $net
      }
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # clock gates from synthesis have SE tied low: give them scan_en
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && ![scan_tied_low $net]} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
  puts "scan: $swapped flops swapped, $kept of [dict size $sync] synchronizer flops kept, $gates clock gates on scan_en"
}

proc scan_tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the clock port behind a flop's clock pin, through clock gates and buffers
proc scan_clock_root {net} {
  global scan_root_of
  if {[info exists scan_root_of($net)]} {
    return $scan_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [scan_clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set scan_root_of($net) $root
  return $root
}

# order by placement: bands of eight rows, alternate bands run west and east
proc scan_order {insts} {
  set band_height [expr {8 * 0.27}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set band [expr {int($y / 1000.0 / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# free a port from its tie-off; before timing is built, also remove what drove only that
proc scan_release_port {bterm prune} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$prune && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  # a net that stays keeps the port's name, which a written netlist would join to the port
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getName] eq [$bterm getName]} {
    $net rename "[$bterm getName]_released"
  }
}

# stitch the scan flops of each clock domain into its chains by placement
# (in netlist order while nothing is placed)
proc scan_stitch {chains prune} {
  set block [scan_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $clock $inst
  }
  set report {}
  dict for {clock ports} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flops on $clock"
    }
    set flops [scan_order [dict get $domains $clock]]
    set count [llength $ports]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [lindex $ports $chain]
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set previous [scan_port_net "scan_in\[$index\]"]
      foreach inst [lrange $flops $first $last] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous [$output getNet]
      }
      set scan_output [$block findBTerm "scan_out\[$index\]"]
      scan_release_port $scan_output $prune
      $scan_output connect $previous
      lappend report "scan_in\[$index\] -> scan_out\[$index\] on $clock: [expr {$last - $first + 1}] flops"
    }
    dict unset domains $clock
  }
  dict for {clock flops} $domains {
    error "scan: [llength $flops] scan flops on $clock have no chain"
  }
  puts "scan: [join $report "\nscan: "]"
  return $report
}
