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
