source flow/common/session.tcl
source flow/common/report.tcl

# a trial global route of the placed database, for congestion only
load_stage 4_place
read_constraints sdc/${design}_func.sdc
set_routing_rc
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -allow_congestion -congestion_report_file [report_file congestion_markers.rpt]

# gcell of a coordinate on an evenly spaced grid
proc gcell_index {lines value} {
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set index [expr {($value - [lindex $lines 0]) / $step}]
  return [expr {max(0, min([llength $lines] - 2, $index))}]
}

# demand against tracks in each gcell, from the route guides
proc layer_usage {layers} {
  set block_db [ord::get_db_block]
  set grid [$block_db getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set demand {}
  foreach net [$block_db getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      set box [$guide getBox]
      set first_column [gcell_index $xs [$box xMin]]
      set last_column [gcell_index $xs [expr {[$box xMax] - 1}]]
      set first_row [gcell_index $ys [$box yMin]]
      set last_row [gcell_index $ys [expr {[$box yMax] - 1}]]
      for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
          dict incr demand "$layer $column $row"
        }
      }
    }
  }
  return [list $xs $ys $demand]
}

# track capacity of a gcell on a layer, along the layer's direction
proc gcell_tracks {layer x1 y1 x2 y2} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    return [expr {[ord::dbu_to_microns [expr {$y2 - $y1}]] / $pitch}]
  }
  return [expr {[ord::dbu_to_microns [expr {$x2 - $x1}]] / $pitch}]
}

source flow/$block/congestion.tcl
