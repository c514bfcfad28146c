# follow one chain from its scan input port through SI and QN to its scan output port
proc chain_next {net} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match gce_slot $master] && [string match scan_in* $pin]} {
        return [list block $iterm]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [list none ""]
}

proc check_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    lassign [chain_next $net] kind item
    if {$kind eq "flop"} {
      lappend flops $item
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        fail chains "chain $index ends on $item"
      }
      return $flops
    } else {
      fail chains "chain $index breaks after [llength $flops] flops"
      return $flops
    }
  }
}

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

# every scan flop on exactly one chain of its own clock domain, every other flop a synchronizer stage
proc check_chains {chains sync_file} {
  set block [ord::get_db_block]
  set sync {}
  foreach name [split [read -nonewline [open $sync_file]] "\n"] {
    dict set sync [string map {[ \\[ ] \\]} $name] 1
  }
  set on_chain {}
  dict for {clock ports} $chains {
    foreach index $ports {
      set flops [check_chain $index]
      set roots [lsort -unique [lmap inst $flops {clock_root [[$inst findITerm CLK] getNet]}]]
      if {$roots ne [list $clock]} {
        fail chains "chain $index crosses clocks: $roots"
      }
      foreach inst $flops {
        if {[dict exists $on_chain [$inst getName]]} {
          fail chains "[$inst getName] is on two chains"
        }
        dict set on_chain [$inst getName] $index
      }
      pass "chain $index: scan_in\[$index\] to scan_out\[$index\] through [llength $flops] flops on $clock"
    }
  }
  set off_chain 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
      incr off_chain
    }
    if {[regexp {^DFF} $master] && ![dict exists $sync [$inst getName]]} {
      incr plain
    }
  }
  if {$off_chain > 0} {
    fail chains "$off_chain scan flops on no chain"
  }
  if {$plain > 0} {
    fail chains "$plain flops outside synchronizers without scan"
  }
  if {$off_chain == 0 && $plain == 0} {
    pass "[dict size $on_chain] scan flops all on chains, [dict size $sync] synchronizer flops off them"
  }
}
