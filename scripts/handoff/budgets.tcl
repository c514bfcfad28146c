source scripts/handoff/interfaces.tcl

# ports and their directions from the level's pin plan
set ports {}
set handle [open $::env(BUDGET_PINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name direction interface
  if {$interface ne "supply"} {
    dict set ports $name $direction
  }
}
close $handle
if {[dict size $ports] == 0} {
  error "no signal ports in $::env(BUDGET_PINS)"
}

# the constraints are run as Tcl in an interpreter of their own, in which each command
# that they use only records what it sets; any other command stops the run
proc match_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsearch -all -inline -glob [dict keys $::ports] $glob]
    if {[llength $matched] == 0} {
      error "get_ports $pattern matches no port"
    }
    lappend found {*}$matched
  }
  return $found
}

proc options {arguments flags valued} {
  set found {}
  set positional {}
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments word]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {$word in $valued} {
      set arguments [lassign $arguments value]
      dict set found $word $value
    } elseif {[string match -* $word] && ![string is double $word]} {
      error "option $word is not read here"
    } else {
      lappend positional $word
    }
  }
  return [list $found $positional]
}

proc note {port text} {
  global notes
  dict lappend notes $port $text
}

proc record_clock {args} {
  lassign [options $args {} {-name -period -waveform}] found positional
  set name [dict get $found -name]
  dict set ::clocks $name period [dict get $found -period]
  foreach port [lindex $positional 0] {
    note $port "clock $name"
  }
}

proc record_uncertainty {args} {
  lassign [options $args {-setup -hold} {}] found positional
  lassign $positional value clocks
  foreach clock $clocks {
    dict set ::clocks [string range $clock 6 end] [expr {[dict exists $found -hold] ? "hold" : "setup"}] $value
  }
}

proc record_delay {direction args} {
  lassign [options $args {-max -min -add_delay} {-clock -reference_pin}] found positional
  lassign $positional value targets
  set sides [lmap side {max min} {expr {[dict exists $found -$side] ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  foreach port $targets {
    dict set ::delays $port direction $direction
    dict set ::delays $port clock [dict get $found -clock]
    dict set ::delays $port reference [expr {[dict exists $found -reference_pin] ? "mean arrival" : "clock edge"}]
    foreach side $sides {
      dict set ::delays $port $side $value
    }
  }
}

proc record_exception {kind args} {
  lassign [options $args {-setup -hold -ignore_clock_latency} {-from -to -through}] found positional
  if {![dict exists $found -from]} {
    return
  }
  set text [expr {$kind eq "false" ? "no [expr {[dict exists $found -hold] ? "hold" : "setup"}] check" : "max delay [lindex $positional 0] ps"}]
  foreach port [dict get $found -from] {
    if {[dict exists $::ports $port]} {
      note $port $text
    }
  }
}

proc record_case {value targets} {
  foreach port $targets {
    note $port "held at $value"
  }
}

proc record_driver {args} {
  lassign [options $args {} {-lib_cell -pin}] found positional
  foreach port [lindex $positional 0] {
    dict set ::drivers $port [dict get $found -lib_cell]
  }
}

proc record_load {value targets} {
  foreach port $targets {
    dict set ::loads $port $value
  }
}

proc read_constraints {file} {
  set sdc [interp create]
  interp alias $sdc create_clock {} record_clock
  interp alias $sdc set_clock_uncertainty {} record_uncertainty
  interp alias $sdc set_input_delay {} record_delay input
  interp alias $sdc set_output_delay {} record_delay output
  interp alias $sdc set_false_path {} record_exception false
  interp alias $sdc set_max_delay {} record_exception max
  interp alias $sdc set_case_analysis {} record_case
  interp alias $sdc set_driving_cell {} record_driver
  interp alias $sdc set_load {} record_load
  interp alias $sdc get_ports {} match_ports
  interp alias $sdc all_inputs {} ports_of_direction input
  interp alias $sdc all_outputs {} ports_of_direction output
  interp alias $sdc get_clocks {} clock_names
  interp alias $sdc get_lib_cells {} return -level 0
  interp alias $sdc set_timing_derate {} return -level 0
  interp alias $sdc at_mean_arrival {} mean_arrival
  interp alias $sdc source {} source_signoff
  set handle [open $file]
  set text [read $handle]
  close $handle
  $sdc eval $text
  interp delete $sdc
}

# clocks are marked, so that an exception from a clock is not taken for one from its port
proc clock_names {names} {
  lmap name $names {set _ clock:$name}
}

proc mean_arrival {clock} {
  list -clock $clock -reference_pin mean
}

proc ports_of_direction {direction} {
  dict keys [dict filter $::ports value $direction]
}

# only the sign-off's clock arrival helper may be sourced, and its one command is recorded above
proc source_signoff {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "constraints source $file"
  }
}

set table {}
set clock_lines {}
foreach file $::env(BUDGET_SDCS) {
  if {![regexp {_([a-z]+)\.sdc$} $file -> mode]} {
    error "no mode in the name of $file"
  }
  foreach name {clocks delays notes drivers loads} {
    set $name {}
  }
  read_constraints $file

  dict for {clock settings} $clocks {
    lappend clock_lines [format "%-6s %-11s period %8.1f ps, setup uncertainty %6.1f ps, hold uncertainty %4.1f ps" $mode $clock \
      [dict get $settings period] [dict get $settings setup] [dict get $settings hold]]
  }

  # ports of one interface, direction and budget form one row
  set groups {}
  dict for {port direction} $ports {
    set clock ""
    set period ""
    set max ""
    set min ""
    set inside ""
    set reference ""
    if {[dict exists $delays $port]} {
      set clock [dict get $delays $port clock]
      set period [dict get $clocks $clock period]
      set max [dict get $delays $port max]
      set min [dict get $delays $port min]
      set inside [format %.1f [expr {$period - $max}]]
      set reference [dict get $delays $port reference]
    }
    set load [expr {$direction eq "output" && [dict exists $loads $port] ? [dict get $loads $port] : ""}]
    set driver [expr {$direction eq "input" && [dict exists $drivers $port] ? [dict get $drivers $port] : ""}]
    set note [expr {[dict exists $notes $port] ? [join [dict get $notes $port] ", "] : ""}]
    if {$clock eq "" && $note eq ""} {
      error "$mode: port $port has neither a budget nor a constraint that sets it"
    }
    set key [list $mode [port_interface $port] $direction $clock $period $max $min $inside $reference $load $driver $note]
    dict lappend groups $key $port
  }
  dict for {key members} $groups {
    lappend table [linsert $key 3 [llength $members]]
  }
}

set header {mode interface direction ports clock period_ps outside_max_ps outside_min_ps inside_ps reference load_ff driver note}
set rows [concat [list $header] [lsort -index 0 [lsort -dictionary -index 1 [lsort -index 2 $table]]]]
set widths {}
foreach column [lrange $header 0 end-1] {
  set i [llength $widths]
  lappend widths [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row $i]}]]
}
set handle [open $::env(BUDGET_OUT).partial w]
foreach line $clock_lines {
  puts $handle $line
}
puts $handle ""
foreach row $rows {
  set cells {}
  foreach cell [lrange $row 0 end-1] width $widths {
    lappend cells [format "%-*s" $width [expr {$cell eq "" ? "-" : $cell}]]
  }
  puts $handle [string trimright "[join $cells "  "]  [lindex $row end]"]
}
close $handle
file rename -force $::env(BUDGET_OUT).partial $::env(BUDGET_OUT)
