source flow/common/session.tcl
source flow/$block/clock.tcl

# slow for setup, fast for hold, from here to the routed database
set timing_corners $repair_corners
load_stage 4_place
read_constraints sdc/${design}_func.sdc
set_routing_rc
set_dont_use $platform_dont_use

# clock wires on M5 rather than the kit's 51 ohm/um estimate
set_wire_rc -clock -layer M5

# srams leave the tree builder, which would give them a macro tree of their own
# clocked well apart from the registers, and join the register tree's nearest leaf
# afterwards; hardened blocks stay, balanced by the insertion delay of their views
set block_db [ord::get_db_block]
set detached {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $platform_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $detached] sram clock pins held out of the tree"

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# each detached pin joins the leaf net of its own clock whose driver is nearest
proc clock_leaf_nets {root_name} {
  set block_db [ord::get_db_block]
  set root [$block_db findNet $root_name]
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] && [string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $detached {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [clock_leaf_nets $net_name] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best [$block_db findNet $net_name]
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]

  # a buffer beside the pin, just clear of the keep-out, keeps the long leaf wire
  # off the sram's clock pin
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set clearance [ord::microns_to_dbu 2.0]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set bx [expr {[$box xMin] - $clearance}]
  } else {
    set bx [expr {[$box xMax] + $clearance}]
  }
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_[string map {. _} [$inst getName]] -net_name clknet_[string map {. _} [$inst getName]]
}

source flow/common/balance.tcl
buffer_stranded_registers $cts_delay_buffer
set_placement_padding -global -left 0 -right 0
detailed_placement

# port budgets now count from the built tree's mean arrival, once early leaves
# are brought up to the tree's median
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
source flow/common/balance.tcl
foreach clock $cts_balanced_clocks {
  balance_clock_leaves $clock ss $cts_delay_buffer $cts_balance_window 4
}
read_constraints sdc/${design}_func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > [report_file cts_skew.txt]
report_clock_latency -digits 1 > [report_file cts_latency.txt]

# shift paths need hold repair too, so the scan enable and test mode stay free here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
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
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

source flow/common/report.tcl
report_stage cts

save_stage 5_cts
