source flow/common/platform.tcl
set block $::env(FLOW_BLOCK)
set out $::env(FLOW_OUT)
source flow/$block/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# views of hardened blocks, written by their own flow beside this one
set block_lefs {}
set block_libs {}
foreach child $blackboxes {
  set views [file dirname $out]/$child/abstract
  lappend block_lefs $views/$child.lef
  foreach corner $timing_corners {
    dict lappend block_libs $corner $views/${child}_$corner.lib
  }
}

proc read_physical_views {} {
  global platform_tech_lef block_lefs
  read_lef $platform_tech_lef
  foreach lef [concat [platform_cell_lefs] [platform_macro_lefs] $block_lefs] {
    read_lef $lef
  }
}

# cell libraries first, so that the session's units are ps and fF;
# the kit's own liberty has timing groups on output pins, which STA-1212 reports by the hundred
proc read_timing_views {} {
  suppress_message STA 1212
  global timing_corners block_libs
  if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
  }
  foreach corner $timing_corners {
    set libs [concat [platform_cell_libs $corner] [platform_macro_libs]]
    if {[dict exists $block_libs $corner]} {
      lappend libs {*}[dict get $block_libs $corner]
    }
    foreach lib $libs {
      if {[llength $timing_corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc load_stage {stage} {
  global out
  read_timing_views
  read_db $out/$stage.odb
}

# a stage's database appears only once it is complete
proc save_stage {stage} {
  global out
  write_db $out/$stage.odb.partial
  file rename -force $out/$stage.odb.partial $out/$stage.odb
}

proc set_routing_rc {} {
  global platform_dir min_route_layer max_route_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
}

proc report_file {name} {
  global out
  file mkdir $out/reports
  return $out/reports/$name
}

# a constraint that matches nothing stops the flow
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line -nocase {^\[?warning} $text]
  if {$warnings > 0} {
    error "constraints: $warnings warnings reading $file"
  }
}

# every endpoint and every port constrained
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    error "constraints: check_setup reports problems"
  }
}

# every supply pin on its net, and each supply one connected grid
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  puts "supplies: $unconnected supply pins on no net"
  if {$unconnected > 0} {
    error "supplies: $unconnected supply pins on no net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
