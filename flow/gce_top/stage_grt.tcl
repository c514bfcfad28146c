# The top's global route: the common stage (flow/common/grt.tcl) with the clock's layers
# of flow/gce_top/route.tcl and a second balance of the clock's leaves on the global
# route's own estimate, ahead of the repair.
#
# The tree stage balances the leaves on a placement estimate of every clock wire at M5's
# resistance. Routed globally through the spine's congestion, the clock nets of run X
# (record r31) came out longer than that estimate: the registers' clock arrivals spread
# from 620.6 to 696.8 ps (10th to 90th percentile) at the tree to 700.9 to 842.0 ps, by
# unit from a median of 697.5 ps (a landing buffer) to 848.3 ps (another), and the
# release loop read -251.0 ps with its launch clock 220 ps after its capture clock. Here
# leaves that the routed estimate reads early come up to its median in the tree stage's
# steps, and each pass routes the new nets before the next reads the estimate.
# On run B (record r32) the balance put 831 steps on 539 leaves: the 10th percentile
# rose from 629.6 to 674.2 ps and the 90th stayed at 763.6 ps; before the repair hold
# went from -96.3 to -92.9 ps and setup from -240.2 to -258.8 ps, since some launching
# registers moved later. The late tail is not touched: balancing to the 90th percentile
# instead (a probe on run X) took setup to -272.2 ps with 4,995 steps.
source flow/common/session.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
source flow/common/report.tcl
source flow/common/balance.tcl

set timing_corners $repair_corners
set phase setup
if {[info exists ::env(FLOW_GRT_PHASE)]} {
  set phase $::env(FLOW_GRT_PHASE)
}
if {$phase eq "hold"} {
  load_stage 6_grt_setup
} else {
  load_stage 5_cts
}
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
# the clock's own layer range for the global route (flow/gce_top/route.tcl)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $grt_clock_layers
set_dont_use $platform_dont_use

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the tree stage's step balance (flow/gce_top/stage_cts.tcl, balance_leaf_inputs) on the
# global route's estimate: small buffers ahead of each early leaf's driver, the new nets
# routed incrementally before the next pass reads the estimate again
proc balance_routed_leaves {clock corner buffer step window percentile passes} {
  set inserted 0
  set target ""
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -global_routing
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
    set count [llength $all]
    puts [format "balance routed: %s pass %d, %d sinks from %.1f to %.1f ps (10th %.1f, 90th %.1f), target %.1f, %d leaves early" \
      $clock $pass $count [lindex $all 0] [lindex $all end] [lindex $all [expr {int(0.1 * ($count - 1))}]] \
      [lindex $all [expr {int(0.9 * ($count - 1))}]] $target [dict size $early]]
    if {[dict size $early] == 0} {
      break
    }
    # with the global route's estimate in force, each insert_buffer routes its dirty nets
    # again at once, one at a time (over 25 minutes for the first pass's 400 leaves, not
    # ended); on the placement estimate the buffers go in at once, and the incremental
    # route below routes every new net in one call
    estimate_parasitics -placement
    global_route -start_incremental
    # insert_buffer legalises each new buffer on the detailed placer's grid, which exists
    # only once the placer has run in this session (without it, a floating-point
    # exception in the placer's legalisation); the placement is legal, so nothing moves
    detailed_placement
    dict for {net_name gap} $early {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex [dict get $by_net $net_name] 0 0]]]]
      if {$net eq "NULL" || $net eq ""} {
        error "balance routed: no net $net_name in the database"
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        puts "balance routed: $net_name has no driving cell, left as it stands"
        continue
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        puts "balance routed: no clock input on [$driver getName], left as it stands"
        continue
      }
      lassign [$input getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set steps [expr {min(4, max(1, int(($gap + $step / 2.0) / $step)))}]
      for {set k 0} {$k < $steps} {incr k} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] \
          -location $location -buffer_name clkroutedstep_${clock}_$inserted -net_name clknet_routed_step_${clock}_$inserted
        incr inserted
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
    global_route -end_incremental -allow_congestion
  }
  puts "balance routed: $clock $inserted step buffers"
}
if {$phase eq "setup"} {
  # global route
  # overflow left after the rip-up rounds goes on to the detailed router, counted here
  global_route -congestion_iterations $route_iterations -allow_congestion -congestion_report_file [report_file route_congestion.rpt] -verbose
  set overflow 0
  if {[file exists [report_file route_congestion.rpt]]} {
    set handle [open [report_file route_congestion.rpt]]
    set overflow [regexp -all -line {^violation} [read $handle]]
    close $handle
  }
  puts "route: $overflow congestion markers after the global route"
  estimate_parasitics -global_routing
  report_stage global_route

  foreach clock $cts_balanced_clocks {
    balance_routed_leaves $clock ss $cts_step_buffer $cts_step_delay $cts_balance_window $cts_balance_percentile $grt_balance_passes
  }
  # the new steps under each clock gate go ahead of its clock pin (flow/gce_top/gate_steps.tcl),
  # their nets routed incrementally as the balance's are
  source flow/$block/gate_steps.tcl
  estimate_parasitics -placement
  global_route -start_incremental
  detailed_placement
  lift_gate_steps $cts_step_buffer routed
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_stage global_route_balanced

  # repair on the routed estimate, with the scan enable and test mode free as at the tree
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

  # the hold repair runs in a session of its own on the saved database. In the session
  # of the setup repair, each hold buffer re-ran the global router's rip-up rounds on its
  # dirty nets, and run D's hold repair had not finished its first ten buffers after
  # 80 minutes (record r33); in a session of its own on run X's global route it took 8
  save_stage 6_grt_setup
  set ::env(FLOW_GRT_PHASE) hold
  exec openroad -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/6_grt_hold.log \
    flow/$block/stage_grt.tcl >@ stdout 2>@ stderr
  if {![file exists $out/6_grt.odb]} {
    error "global route: the hold phase wrote no database"
  }
  exit
}

# hold phase
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
# where a block sets hold_setup_margin, hold buffers go in only where the path keeps
# that much setup slack
set hold_setup_args {}
if {[info exists hold_setup_margin]} {
  set hold_setup_args [list -setup_margin $hold_setup_margin]
}
# a hold repair that runs out of buffers leaves its misses to the next stage
if {[catch {repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_args -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
read_constraints sdc/${design}_func.sdc

# the moved and new cells' nets are routed again; the first route needed extra rounds
# to clear its last overflow, which the incremental one does not run, so a few
# overflowing gcells are left to the detailed router and counted here
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [report_file route_congestion_incremental.rpt]
check_placement -verbose
set overflow 0
if {[file exists [report_file route_congestion_incremental.rpt]]} {
  set handle [open [report_file route_congestion_incremental.rpt]]
  set overflow [regexp -all -line {^violation} [read $handle]]
  close $handle
}
puts "route: $overflow congestion markers after the incremental route"
estimate_parasitics -global_routing
report_stage global_route_repaired

# fill and decap go in ahead of the detailed router, so that it sees them
set fillers {}
foreach tag $platform_vt_tags {
  foreach cell $platform_fillers {
    lappend fillers [regsub {_L$} $cell _$tag]
  }
}
filler_placement $fillers
global_connect
check_supplies
save_stage 6_grt
