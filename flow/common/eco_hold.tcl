# Hold ECO on the routed database: the 8_eco stage between the detailed route and the
# final stage.
#
# The slot of record r17 routed clean and missed hold at FF by 5.3 ps on four of its
# block-data inputs into the loader's skid register (u_loader.skid_*), at sign-off only:
# the flow's estimate had them passing, and its hold repair keeps 10 ps of setup slack,
# which the shared input nets do not have (record r12). Here sign-off's own parasitics
# of this routed database (its parasitics check, run by make ahead of this stage) show
# which register inputs are short of the margin at any corner, and each such pin gets
# delay cells of its own, right ahead of it, so that no other load of its net sees
# them. Only the fillers where the new cells go are taken out and put back, so that no
# other pin's access changes (record r14's ECO re-placed every filler). The detailed
# route runs in a session of its own, from the global route's guides with every signal
# wire taken out (see there).
source flow/common/session.tcl
source flow/$block/clock.tcl

# the margin that sign-off's parasitics must show after the ECO, the setup slack that
# the delay cells must leave, and the cell: 11.7 ps at FF on the first run's pins, and
# taken as 30 ps at SS
set eco_hold_margin 8.0
set eco_setup_margin 20.0
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_cell_ss_delay 30.0
set eco_max_cells 3

# one corner a session, as sign-off reads them: with both loaded, the ports' budgets at
# the mean clock arrival took the slow corner's arrival, and the first run of this stage
# read +4.7 ps at FF where sign-off read -5.3 ps. The stage runs three times: the pins
# short of hold at FF, their setup slack at SS, then the cells at FF.
set step $::env(FLOW_ECO_STEP)
set corner [dict get {select ff setup ss apply ff} $step]
set timing_corners [list $corner]
load_stage 7_route
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
# scan paths too: shift mode's hold checks are func mode's, with the enable free
unset_case_analysis [get_ports {scan_en test_mode}]
set spef $out/eco/signoff/parasitics/[string toupper $corner].spef
if {![file exists $spef]} {
  error "eco: no parasitics of sign-off at $spef"
}
read_spef $spef
set block_db [ord::get_db_block]

proc pin_slack {pin min_max} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $min_max -to $pin] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

if {$step eq "select"} {
  # register data and scan inputs short of the margin
  set handle [open $out/eco/short.txt w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $eco_hold_margin] {
    set name [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[lindex [split $name /] end] ni {D SI} || [llength [split $name /]] != 2} {
      puts [format "eco: %s has %.1f ps of hold slack, and is no register input: left" $name $slack]
      continue
    }
    puts $handle [list $name $slack]
    incr count
  }
  close $handle
  puts "eco: $count register inputs under $eco_hold_margin ps of hold slack at FF"
  exit
}

set short {}
set handle [open $out/eco/short.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} {
    lappend short $line
  }
}
close $handle

if {$step eq "setup"} {
  set handle [open $out/eco/setup.txt w]
  foreach entry $short {
    set name [lindex $entry 0]
    puts $handle [list $name [pin_slack [get_pins $name] max]]
  }
  close $handle
  exit
}

set setup {}
set handle [open $out/eco/setup.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} {
    dict set setup [lindex $line 0] [lindex $line 1]
  }
}
close $handle

set fillers {}
foreach tag $platform_vt_tags {
  foreach cell $platform_fillers {
    lappend fillers [regsub {_L$} $cell _$tag]
  }
}
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]] \
    || [string match FILLER* [[$inst getMaster] getName]]}]
}

set touched {}
set added 0
if {[llength $short] > 0} {
  global_route -start_incremental
  foreach entry $short {
    set name [lindex $entry 0]
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set before [pin_slack $pin min]
    # as many cells as the setup slack at SS allows
    set allowed [expr {int(([dict get $setup $name] - $eco_setup_margin) / $eco_cell_ss_delay)}]
    set cells 0
    while {$cells < min($allowed, $eco_max_cells) && [pin_slack $pin min] < $eco_hold_margin} {
      lassign [$iterm getAvgXY] found x y
      # room beside the pin: the fillers within 3 um along its row and the rows next to it
      set window [list [expr {$x - [ord::microns_to_dbu 3.0]}] [expr {$y - [ord::microns_to_dbu 0.54]}] \
        [expr {$x + [ord::microns_to_dbu 3.0]}] [expr {$y + [ord::microns_to_dbu 0.54]}]]
      foreach other [$block_db getInsts] {
        if {![is_filler $other]} {
          continue
        }
        set box [$other getBBox]
        if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2] \
              || [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} {
          continue
        }
        odb::dbInst_destroy $other
      }
      set old_net [$iterm getNet]
      insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_eco_$added -net_name net_hold_eco_$added
      lappend touched $old_net [$iterm getNet]
      incr added
      incr cells
    }
    puts [format "eco: %s hold %.1f -> %.1f ps at FF with %d cells (setup %.1f ps at SS before)" \
      $name $before [pin_slack $pin min] $cells [dict get $setup $name]]
  }

  # only the new cells move: every other cell is held where it stands
  set held {}
  foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $fillers

  # the cut nets' old wires go, and the global router routes them again
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  check_supplies
}
puts "eco: $added delay cells"

# the detailed route in a session of its own. Routing only the cut nets on the routed
# database stopped in the router's first pass with DRT-1231 (no access point) on scan
# enable pins of registers far from any new cell, another one each time the last one's
# net lost its wire (three attempts on the slot of record r17, as in record r14); so
# every signal wire goes, the global route's guides stay, and the router routes the
# whole block again from them, as the first detailed route did.
file mkdir $out/eco
write_db $out/eco/8_eco_groute.odb
set script $out/eco/route.tcl
set handle [open $script w]
puts $handle "source flow/common/platform.tcl"
puts $handle "set block $block"
puts $handle "source flow/$block/setup.tcl"
puts $handle "set_thread_count $::env(FLOW_THREADS)"
puts $handle "foreach lib \[platform_cell_libs ss\] { read_liberty \$lib }"
puts $handle "read_db $out/eco/8_eco_groute.odb"
puts $handle "set cleared 0"
puts $handle "foreach net \[\[ord::get_db_block\] getNets\] {"
puts $handle "  if {!\[\$net isSpecial\] && \[\$net getSigType\] ni {POWER GROUND} && \[\$net getWire\] ne \"NULL\"} {"
puts $handle "    odb::dbWire_destroy \[\$net getWire\]"
puts $handle "    incr cleared"
puts $handle "  }"
puts $handle "}"
puts $handle "puts \"eco: the wires of \$cleared nets go ahead of the detailed route\""
puts $handle "source \$platform_dir/setRC.tcl"
puts $handle "set_routing_layers -signal \$min_route_layer-\$max_route_layer -clock M4-\$max_route_layer"
puts $handle "detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -verbose 1"
puts $handle "write_db $out/eco/8_eco_routed.odb"
close $handle
exec openroad -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/8_eco_route.log $script > /dev/null 2>@ stderr
file rename -force $out/eco/8_eco_routed.odb $out/8_eco.odb
