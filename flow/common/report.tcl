# area, threshold mix and timing of the current database
proc report_stage {stage} {
  set block_db [ord::get_db_block]
  set core [$block_db getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set metrics [dict create \
    stage $stage \
    core_area_um2 [format %.1f $core_area] \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    cells $cells \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
    wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  set handle [open [report_file ${stage}_metrics.txt] w]
  dict for {key value} $metrics {
    puts $handle "$key $value"
    puts "metric: $key $value"
  }
  close $handle

  # the ten worst endpoints over every path group
  set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 9]
  set handle [open [report_file ${stage}_worst_ten.txt] w]
  puts $handle "slack_ps startpoint endpoint"
  foreach path_end $ends {
    puts $handle [format "%.1f %s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $handle
  if {[llength $ends] > 0} {
    report_checks -path_delay max -to [get_property [lindex $ends 0] endpoint] -fields {slew cap input_pins fanout} -digits 1 \
      > [report_file ${stage}_worst_path.txt]
  }

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > [report_file ${stage}_worst_endpoints.txt]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary > [report_file ${stage}_worst_paths.txt]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > [report_file ${stage}_worst_paths_full.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_electrical.txt]
}
