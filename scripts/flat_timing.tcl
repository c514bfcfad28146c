source flow/common/platform.tcl

set top gce_top
set partition gce_slot
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set tag ${mode}_$corner
file mkdir $out
set summary [open $out/flat_$tag.txt w]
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

proc figure {name unit value} {
  say "figure ${name}_$::tag[expr {$unit eq "" ? "" : "_$unit"}] $value"
}

proc finish {} {
  if {$::failures > 0} {
    say "FLAT TIMING $::tag FAIL ($::failures)"
    close $::summary
    exit 1
  }
  say "FLAT TIMING $::tag PASS"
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

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# inputs: each level's sign-off run, or files named one by one
set slot_run [setting FLAT_SLOT_RUN build/signoff/$partition]
set top_run [setting FLAT_TOP_RUN build/signoff/$top]
set slot_netlist [setting FLAT_SLOT_NETLIST $slot_run/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST $top_run/layout/final.v]
set slot_spef [setting FLAT_SLOT_SPEF $slot_run/parasitics/$corner.spef]
set top_spef [setting FLAT_TOP_SPEF $top_run/parasitics/$corner.spef]
set sdc sdc/${top}_$mode.sdc
say "flat timing of $top, mode $mode, corner $corner"
foreach file [list $slot_netlist $top_netlist $slot_spef $top_spef $sdc] {
  if {$file ne "" && ![file readable $file]} {
    fail "missing file $file"
  }
}
if {$failures > 0} {
  finish
}

# an error anywhere in the session fails the run
proc run {} {
  global out corner mode top partition slot_netlist top_netlist slot_spef top_spef sdc

  # the kit's ICG arcs carry a condition under which a gate held open by SE passes no rising
  # edge, which would leave the gated registers untimed in shift mode; a copy without it is read
  set liberty_copy $out/liberty_$corner
  file mkdir $liberty_copy
  suppress_msg 1212
  foreach lib [concat [platform_cell_libs [string tolower $corner]] [platform_macro_libs]] {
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

  # both levels as netlists: each partition copy is a hierarchical instance
  warned [captured {
    read_verilog $slot_netlist
    read_verilog $top_netlist
    link_design $top
  }] "reading the netlists"
  set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {[llength $copies] == 0} {
    fail "no instance of $partition in $top_netlist"
    return
  }
  foreach copy $copies {
    if {![get_property [get_cells $copy] is_hierarchical]} {
      fail "$copy is linked as a cell, not as the netlist of $partition"
    }
  }
  say "[llength $copies] copies of $partition: [join $copies { }]"

  # parasitics: the top's own nets, then each copy's nets under its instance
  set spefs {}
  if {$top_spef ne ""} {
    lappend spefs [list "" $top_spef]
  }
  if {$slot_spef ne ""} {
    foreach copy [setting FLAT_SLOT_COPIES $copies] {
      lappend spefs [list $copy $slot_spef]
    }
  }
  foreach entry $spefs {
    lassign $entry copy file
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $handle
    sta::set_path_divider $divider
    set text [captured {
      if {$copy eq ""} {
        read_spef $file
      } else {
        read_spef -path $copy $file
      }
    }]
    sta::set_path_divider /
    set lost [regexp -all -line {not found} $text]
    if {$lost > 0} {
      fail "$lost names in $file [expr {$copy eq "" ? "" : "under $copy "}]are not in the netlist, first: [lindex [regexp -inline -line {\S+ not found} $text] 0]"
    }
  }

  # every driver with a load has parasitics; one without a load has no wire to extract
  set text [captured {
    report_parasitic_annotation -report_unannotated
  }]
  set section ""
  set missing {}
  set partial {}
  foreach line [split $text "\n"] {
    if {[regexp {unannotated drivers} $line]} {
      set section [expr {[string match *partially* $line] ? "partial" : "missing"}]
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set loads 0
    if {$pin ne ""} {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
    }
    if {$loads == 0} {
      continue
    }
    set owner [lindex [split $name /] 0]
    if {$owner ni $copies} {
      set owner $top
    }
    dict lappend $section $owner $name
  }
  set unannotated 0
  foreach section {missing partial} words {"without parasitics" "with part of their net unannotated"} {
    dict for {owner names} [set $section] {
      incr unannotated [llength $names]
      fail "$owner: [llength $names] drivers $words, first [lindex $names 0]"
    }
  }
  figure flat_unannotated_drivers "" $unannotated

  # constraints of the mode, with the clocks propagated through the built tree
  set ::clock_tree_built [expr {[setting FLAT_CLOCKS propagated] eq "propagated"}]
  warned [captured {
    read_sdc $sdc
  }] "reading $sdc"
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # whole design
  foreach check {setup hold} side {max min} {
    set worst [sta::worst_slack_cmd $side]
    figure flat_${check}_slack ps [ps $worst]
    figure flat_${check}_tns ps [ps [sta::total_negative_slack_cmd $side]]
    if {$worst < 0.0} {
      fail "flat $check slack [ps $worst] ps"
    }
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_setup_${mode}_$corner.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_hold_${mode}_$corner.txt

  # paths across a partition boundary: the worst through any copy's pins, and each copy's
  # worst from the loads on the far side of its ports
  set boundary [get_pins [lmap copy $copies {set _ $copy/*}]]
  foreach check {setup hold} side {max min} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set handle [open $out/boundary_${check}_${mode}_$corner.txt w]
    puts $handle "slack_ps startpoint endpoint"
    foreach path $paths {
      puts $handle [format "%.1f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    close $handle
    if {[llength $paths] > 0} {
      say [format "worst boundary %s path: %.1f ps from %s to %s" $check [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
      report_checks -through $boundary -path_delay $side -fields {slew cap input_pins fanout} -digits 1 \
        > $out/boundary_${check}_path_${mode}_$corner.txt
    } else {
      fail "no $check path crosses a partition boundary"
    }
  }
  foreach copy $copies {
    set far {}
    foreach pin [get_pins $copy/*] {
      if {[get_property $pin direction] eq "input"} {
        set net [get_nets -quiet [get_full_name $pin]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          set inner [get_nets -quiet [get_full_name $load]]
          if {$inner ne ""} {
            lappend far {*}[get_pins -quiet -of_objects $inner -filter "direction == input"]
          }
        } else {
          lappend far $load
        }
      }
    }
    set far [lmap load $far {expr {[sta::is_clock $load] ? [continue] : $load}}]
    foreach check {setup hold} side {max min} {
      set worst 1e30
      foreach load $far {
        set slack [get_property $load slack_$side]
        if {$slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst == 1e30} {
        fail "$copy: no timed $check path through its ports"
      } else {
        figure flat_boundary_${check}_slack_$copy ps [format %.1f $worst]
      }
    }
  }
}

if {[catch run message]} {
  fail "STA error: $message"
}
finish
