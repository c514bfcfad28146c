# register clock pins that the tree reaches well ahead of the median get a delay
# buffer ahead of them on their leaf net, so that port registers sit near the mean
# arrival and hold repair has less skew to cover; the median of the built tree
# stays the target, so the delays do not chase each other
proc clock_leaf_arrivals {clock corner} {
  set by_net {}
  # hardened blocks' clock pins lead the registers by their own insertion delay
  global blackboxes
  dict for {pin corners} [dict get [::clock_arrival::latencies $blackboxes] $clock] {
    # a session with one corner names it default
    set seconds [expr {[dict exists $corners $corner] ? [dict get $corners $corner] : [lindex [dict values $corners] 0]}]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend by_net $net [list [get_full_name $pin] [expr {1e12 * $seconds}]]
  }
  return $by_net
}

proc balance_clock_leaves {clock corner buffer window passes} {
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
      set target [lindex $all [expr {[llength $all] / 2}]]
    }
    set early {}
    dict for {net sinks} $by_net {
      set times [lmap sink $sinks {lindex $sink 1}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$mean < $target - $window} {
        dict set early $net [lmap sink $sinks {lindex $sink 0}]
      }
    }
    puts [format "balance: pass %d, %d registers from %.1f to %.1f ps, target %.1f, %d leaves early" \
      $pass [llength $all] [lindex $all 0] [lindex $all end] $target [dict size $early]]
    if {[dict size $early] == 0} {
      break
    }
    dict for {net pins} $early {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] -buffer_name clkdelay_$inserted -net_name clknet_delay_$inserted
      incr inserted
    }
    detailed_placement
  }
  puts "balance: $inserted delay buffers"
}

# A register that the tree builder hung on an upper net of the tree, among that net's
# buffers, sees the slew of that net's long wire: the slot of record r14 had
# u_pipe.u_transpose.data_bank on a net of 17 leaf buffers across 75 um (69.2 ps at TT
# against the 60 ps clock-pin limit), and the top of record r16 its reset synchroniser
# (201.2 ps). Each such register gets a buffer of its own beside it. Clock gates are
# left as they stand: each heads a branch that the tree balanced. A net that drives one
# buffer alone (an sram's own clock buffer on its leaf) is a leaf, not an upper net.
proc buffer_stranded_registers {buffer} {
  set block_db [ord::get_db_block]
  set stranded {}
  foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {[string match clkbuf* $name] || [string match clkdelay* $name] || [string match delaybuf* $name] \
            || [string match clktrunk* $name]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers > 1} {
      foreach iterm $registers {
        lappend stranded [list [$net getName] $iterm]
      }
    }
  }
  set index 0
  foreach entry $stranded {
    lassign $entry net_name iterm
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_reg_$index -net_name clknet_reg_$index
    # insert_buffer may number the new net's name: take it from the register's pin
    [$iterm getNet] setSigType CLOCK
    puts "cts: [$inst getName]/CLK on $net_name gets clkbuf_reg_$index"
    incr index
  }
  puts "cts: $index registers on upper nets of the tree buffered"
}
