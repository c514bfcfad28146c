# Step buffers of the leaf balance lifted from below each clock gate to its clock pin.
#
# The leaf balance (balance_leaf_inputs in flow/gce_top/stage_cts.tcl, and its routed
# twin in flow/gce_top/stage_grt.tcl) puts its steps ahead of an early leaf's driver.
# Under a clock gate that driver is a buffer of the gate's own subtree, so the steps
# delay the gate's registers but not the gate: on the global route of record r38 the
# gather's slice gate _100013_ was clocked at 488 ps while its registers were clocked at
# 716 ps, six steps of about 20 ps each lying between the two, and its enable, launched
# at 723 ps, missed by 240 ps. Each register's clock is unchanged by moving a step from
# every branch of a gate to the gate's own clock input; the gate alone is clocked later,
# and its enable gains that much time. Per gate, the move takes the shortest run of
# steps found on its branches, from the top of each run.
#
# Every branch of the gate is followed from its GCLK through buffers and inverters to
# the registers; a gate with a branch that reaches a register, or any other cell, before
# a step, keeps its steps where they are.

proc gate_step_is_step {inst} {
  return [regexp {^clk(routed)?step_} [$inst getName]]
}

proc gate_step_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# the runs of steps that start each branch below NET, or "" where some branch has none
proc gate_step_runs {net} {
  set runs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[gate_step_is_step $inst]} {
      set run {}
      set current $inst
      while {$current ne "" && [gate_step_is_step $current]} {
        lappend run $current
        set output [gate_step_output $current]
        if {$output eq ""} {
          break
        }
        set sinks {}
        foreach sink [$output getITerms] {
          if {[$sink isInputSignal]} {
            lappend sinks $sink
          }
        }
        set current [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : ""}]
      }
      lappend runs $run
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [gate_step_output $inst]
      if {$output eq ""} {
        return ""
      }
      set below [gate_step_runs $output]
      if {$below eq ""} {
        return ""
      }
      lappend runs {*}$below
    } else {
      return ""
    }
  }
  return $runs
}

# moves the steps; NAME tags the new buffers and nets (one call a stage)
proc lift_gate_steps {buffer name} {
  set block_db [ord::get_db_block]
  set removed {}
  set plan {}
  foreach inst [$block_db getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set runs [gate_step_runs $gclk]
    if {$runs eq "" || [llength $runs] == 0} {
      continue
    }
    set count [tcl::mathfunc::min {*}[lmap run $runs {llength $run}]]
    if {$count == 0} {
      continue
    }
    foreach run $runs {
      foreach step [lrange $run 0 $count-1] {
        lappend removed [$step getName]
      }
    }
    lappend plan [list [$inst getName] $count]
  }
  if {[llength $plan] == 0} {
    puts "gate steps: no clock gate has steps on every branch"
    return
  }
  # remove_buffers with no name strips every buffer, the clock tree too: names only
  remove_buffers {*}$removed
  set added 0
  foreach entry $plan {
    lassign $entry gate count
    lassign [[[$block_db findInst $gate] findITerm CLK] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $gate/CLK] -location $location \
        -buffer_name clkgatestep_${name}_$added -net_name clknet_gatestep_${name}_$added
      incr added
    }
  }
  puts "gate steps: [llength $plan] clock gates, [llength $removed] steps taken from their branches, $added put ahead of their clock pins"
}
