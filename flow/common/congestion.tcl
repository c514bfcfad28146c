source flow/common/session.tcl
source flow/common/report.tcl

# a trial global route of the placed database, for congestion only
load_stage 4_place
read_constraints sdc/${design}_func.sdc
set_routing_rc

# the global router blocks the last layer of its range over every macro that is
# obstructed up to the layer below, which would keep top nets off the blocks, so the
# first power layer joins the range with no capacity and takes no wire
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_route_layer] getRoutingLevel]
set macro_level 0
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getMaster] : [continue]}}]] {
  foreach box [$master getObstructions] {
    set macro_level [expr {max($macro_level, [[$box getTechLayer] getRoutingLevel])}]
  }
}
if {$macro_level == $top_level - 1} {
  set power_layer [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
  set_routing_layers -signal $min_route_layer-$power_layer -clock M4-$max_route_layer
  set_global_routing_layer_adjustment $power_layer 1.0
  puts "congestion: $power_layer joins the routing range at no capacity"
}
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
# routed without timing weights and with ten rip-up rounds at most: the full fifty, with
# slack estimated in each, kept the top in global routing for over half an hour
global_route -verbose -allow_congestion -critical_nets_percentage 0 -congestion_iterations 10 \
  -congestion_report_file [report_file congestion_markers.rpt]

# nothing may be routed above the top routing layer
set high_guides 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr high_guides
    }
  }
}
if {$high_guides > 0} {
  error "congestion: $high_guides route guides above $max_route_layer"
}

# east-west use of the given layers: for each gcell row and each boundary between gcell
# columns, the nets whose route guides cross it; the grid lists where each gcell starts,
# so the die's far edges close the last ones
proc crossings {layers} {
  set block_db [ord::get_db_block]
  set grid [$block_db getGCellGrid]
  set xs [concat [$grid getGridX] [[$block_db getDieArea] xMax]]
  set ys [concat [$grid getGridY] [[$block_db getDieArea] yMax]]
  set x_step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set y_step [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set last_column [expr {[llength $xs] - 2}]
  set last_row [expr {[llength $ys] - 2}]
  array set count {}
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
      set first_column [expr {min($last_column, ([$box xMin] - [lindex $xs 0]) / $x_step)}]
      set end_column [expr {min($last_column, ([$box xMax] - 1 - [lindex $xs 0]) / $x_step)}]
      set first_row [expr {min($last_row, ([$box yMin] - [lindex $ys 0]) / $y_step)}]
      set end_row [expr {min($last_row, ([$box yMax] - 1 - [lindex $ys 0]) / $y_step)}]
      for {set column [expr {$first_column + 1}]} {$column <= $end_column} {incr column} {
        for {set row $first_row} {$row <= $end_row} {incr row} {
          incr count($layer,$column,$row)
        }
      }
    }
  }
  return [list $xs $ys [array get count]]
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
