# ECO on the routed database, meant as a stage (8_eco) between the detailed route and
# the final stage. NOT IN THE MAKE CHAIN: on the slot of record r14 its detailed route
# took the whole routed block again and stopped twice in its third pass with DRT-1231
# (no access point) on the scan input of a register 54 um from the new buffer, on a net
# the ECO never touched; the error ended the process, so the retry below never ran
# (record r14).
#
# A register whose clock pin the tree builder hung on an upper net of the tree, among
# that net's leaf buffers, sees that long net's slew: the slot's
# u_pipe.u_transpose.data_bank sat on a net of 17 leaf buffers across 75 um and read
# 69.2 ps at TT against the 60 ps clock-pin limit (record r14). Each such register gets
# a buffer of its own beside it. Only the new buffers are placed, only their nets and
# the nets they cut are routed again, and a database with nothing to mend passes
# through unchanged.
source flow/common/session.tcl
source flow/$block/clock.tcl

set timing_corners $repair_corners
load_stage 7_route
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
set_routing_rc
set block_db [ord::get_db_block]

# a net of the tree that drives both buffers of the tree and register clock pins
proc is_tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf* $name] || [string match clkdelay* $name] || [string match delaybuf* $name] \
    || [string match clktrunk* $name]}]
}
# a leaf net that feeds one sram's own clock buffer (flow/common/cts.tcl) drives a
# single buffer of the tree; an upper net drives several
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
    if {[is_tree_buffer $inst]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
              && ![string match ICG* [[$inst getMaster] getName]]} {
      # a clock gate heads a branch of its own that the tree balanced as it stands
      lappend registers $iterm
    }
  }
  if {$buffers > 1} {
    foreach iterm $registers {
      lappend stranded [list $net $iterm]
    }
  }
}
puts "eco: [llength $stranded] register clock pins on nets that also drive the tree's buffers"

if {[llength $stranded] > 0} {
  set fillers {}
  foreach tag $platform_vt_tags {
    foreach cell $platform_fillers {
      lappend fillers [regsub {_L$} $cell _$tag]
    }
  }
  remove_fillers
  global_route -start_incremental

  # every cell placed so far stays where it is
  set held {}
  foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  set touched {}
  set index 0
  foreach entry $stranded {
    lassign $entry net iterm
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set name clkbuf_eco_$index
    insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name clknet_eco_$index
    # insert_buffer may number the new net's name: take it from the register's pin
    set new_net [$iterm getNet]
    $new_net setSigType CLOCK
    puts [format "eco: %s/CLK on %s gets %s on %s" [$inst getName] [$net getName] $name [$new_net getName]]
    lappend touched $net $new_net
    incr index
  }

  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the cut nets' old wires go, and the global router routes them again
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $fillers
  global_connect
  check_supplies

  # the router takes the whole routed block again, and on record r14's slot it stopped
  # in its third pass with DRT-1231 (no access point) on the scan input of a register
  # 54 um from the new buffer, on a net the ECO never touched: such a pin's net loses
  # its wire, and the router runs again
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error "eco: detailed route failed: $message"
    }
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set term_name [string range $pin_name [expr {$cut + 1}] end]
    set inst [$block_db findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: detailed route failed on $pin_name, which names no instance"
    }
    set net [[$inst findITerm $term_name] getNet]
    puts "eco: $pin_name lost its access point; the wire of [$net getName] goes"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

save_stage 8_eco

# figures on extracted parasitics, as at the final stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source flow/common/report.tcl
report_stage eco
