source flow/common/platform.tcl

set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set out $::env(SLEW_OUT)
set tag ${level}_${mode}_$corner
file mkdir $out
set summary [open $out/clock_slew_$tag.txt w]
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc say {line} {
  puts $line
  puts $::summary $line
}

proc fail {message} {
  incr ::failures
  say "FAIL: $message"
}

proc finish {} {
  if {$::failures > 0} {
    say "CLOCK SLEW $::tag FAIL ($::failures)"
    close $::summary
    exit 1
  }
  say "CLOCK SLEW $::tag PASS"
  close $::summary
  exit 0
}

# the tool's messages of a step, as text; an error still stops the run
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

# a warning while reading the design or its constraints means something was left out
proc warned {text step} {
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings $step, first: [lindex $warnings 0]"
  }
}

# the level's sign-off run, or files named one by one; a hardened block inside it is read as its timing view
set run [setting SLEW_RUN build/signoff/$level]
set netlist [setting SLEW_NETLIST $run/layout/final.v]
set spef [setting SLEW_SPEF $run/parasitics/$corner.spef]
set sdc [setting SLEW_SDC sdc/${level}_$mode.sdc]
set block_libs [setting SLEW_BLOCK_LIBS ""]
say "clock slew of $level, mode $mode, corner $corner"
foreach file [concat [list $netlist $spef $sdc] $block_libs] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {$failures > 0} {
  finish
}

proc run {} {
  global out corner level netlist spef sdc block_libs limits

  # the kit's ICG arcs carry a condition under which a gate held open by SE passes no rising
  # edge, so the clock would stop there in shift mode; a copy without it is read
  set liberty_copy $out/liberty_$corner
  file mkdir $liberty_copy
  suppress_msg 1212
  foreach lib [concat [platform_cell_libs [string tolower $corner]] [platform_macro_libs] $block_libs] {
    if {[file extension $lib] eq ".lib" && [string match *SEQ* [file tail $lib]]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] > 0} {
        set lib $liberty_copy/[file tail $lib]
        set handle [open $lib.[pid] w]
        puts -nonewline $handle $text
        close $handle
        file rename -force $lib.[pid] $lib
      }
    }
    read_liberty $lib
  }

  # the level with its extracted parasitics
  warned [captured {
    read_verilog $netlist
    link_design $level
  }] "reading $netlist"
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  set text [captured {
    read_spef $spef
  }]
  sta::set_path_divider /
  set lost [regexp -all -line {not found} $text]
  if {$lost > 0} {
    fail "$lost names in $spef are not in the netlist"
  }

  # clock-path slew limits are recorded as the constraints set them
  set limits {}
  rename ::set_max_transition ::slew_set_max_transition
  proc ::set_max_transition {args} {
    global limits
    set clock_path [expr {"-clock_path" in $args}]
    set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    lassign $words value objects
    if {$clock_path} {
      foreach object $objects {
        if {[sta::object_type $object] eq "Clock"} {
          set name [get_name $object]
          dict set limits $name [expr {[dict exists $limits $name] ? min($value, [dict get $limits $name]) : $value}]
        } else {
          dict set limits * [expr {[dict exists $limits *] ? min($value, [dict get $limits *]) : $value}]
        }
      }
    }
    uplevel 1 [list ::slew_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  warned [captured {
    read_sdc $sdc
  }] "reading $sdc"
  rename ::set_max_transition {}
  rename ::slew_set_max_transition ::set_max_transition
  set_propagated_clock [all_clocks]
  dict for {name value} $limits {
    say "clock-path slew limit $value ps on $name"
  }

  # the clock nets must carry their extracted wires
  set text [captured {
    report_parasitic_annotation -report_unannotated
  }]
  set bare 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }

    # a dummy load of the tree drives nothing and has no wire
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr bare
          break
        }
      }
      $edges finish
    }
  }
  if {$bare > 0} {
    fail "$bare clock drivers without parasitics"
  }

  # every pin of the clock network: buffers, gates, muxes, register and macro clock pins
  set measured 0
  set worst 0.0
  set worst_pin ""
  set over 0
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    incr measured
    lappend slews [list $slew [get_full_name $pin]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
      foreach key [list [get_name $clock] *] {
        if {[dict exists $limits $key] && ($limit eq "" || [dict get $limits $key] < $limit)} {
          set limit [dict get $limits $key]
        }
      }
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 10} {
        fail [format "%s slew %.1f ps, clock-path limit %.1f ps" [get_full_name $pin] $slew $limit]
      }
    }
  }
  if {$over > 10} {
    fail "$over clock pins over their clock-path limit in all"
  }
  if {$measured == 0} {
    fail "no clock pin measured"
    return
  }

  set handle [open $out/clock_slew_pins_$::tag.txt w]
  puts $handle "slew_ps pin"
  foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 49] {
    puts $handle [format "%.1f %s" {*}$entry]
  }
  close $handle
  say [format "figure clock_slew_max_%s_ps %.1f" $::tag $worst]
  say "figure clock_slew_pins_$::tag $measured"
  say [format "worst clock pin %s at %.1f ps" $worst_pin $worst]
}

if {[catch run message]} {
  fail "STA error: $message"
}
finish
