# spine: between the slot rows, full width, east-west on M2, M4 and M6
set spine_layers {M2 M4 M6}
set spine_bottom [ord::microns_to_dbu [expr {$margin_height + $slot_height}]]
set spine_top [ord::microns_to_dbu [expr {$margin_height + $slot_height + $spine_height}]]
lassign [layer_usage $spine_layers] xs ys demand

set handle [open [report_file spine_congestion.txt] w]
puts $handle "layer gcells demand tracks average_pct worst_pct"
set map {}
foreach layer $spine_layers {
  set total_demand 0
  set total_tracks 0.0
  set worst 0.0
  set gcells 0
  for {set column 0} {$column < [llength $xs] - 1} {incr column} {
    for {set row 0} {$row < [llength $ys] - 1} {incr row} {
      set x1 [lindex $xs $column]
      set x2 [lindex $xs $column + 1]
      set y1 [lindex $ys $row]
      set y2 [lindex $ys $row + 1]
      set used [expr {[dict exists $demand "$layer $column $row"] ? [dict get $demand "$layer $column $row"] : 0}]
      set tracks [gcell_tracks $layer $x1 $y1 $x2 $y2]
      dict set map "$column $row $layer" [list $used $tracks]
      if {$y1 < $spine_bottom || $y2 > $spine_top} {
        continue
      }
      incr gcells
      incr total_demand $used
      set total_tracks [expr {$total_tracks + $tracks}]
      set worst [expr {max($worst, 100.0 * $used / $tracks)}]
    }
  }
  set line [format "%s %d %d %.0f %.1f %.1f" $layer $gcells $total_demand $total_tracks [expr {100.0 * $total_demand / $total_tracks}] $worst]
  puts $handle $line
  puts "spine: $line"
}
close $handle

# per-gcell use of the east-west layers, for the picture
set handle [open [report_file congestion_map.txt] w]
puts $handle "[llength $xs] [llength $ys]"
for {set row 0} {$row < [llength $ys] - 1} {incr row} {
  set line {}
  for {set column 0} {$column < [llength $xs] - 1} {incr column} {
    set used 0
    set tracks 0.0
    foreach layer $spine_layers {
      lassign [dict get $map "$column $row $layer"] layer_used layer_tracks
      incr used $layer_used
      set tracks [expr {$tracks + $layer_tracks}]
    }
    lappend line [format %.2f [expr {$used / $tracks}]]
  }
  puts $handle $line
}
close $handle
