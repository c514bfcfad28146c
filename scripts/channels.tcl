set odb $::env(CHANNEL_ODB)
set limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 8.0}]
set partition [expr {[info exists ::env(CHANNEL_PARTITION)] ? $::env(CHANNEL_PARTITION) : "gce_slot"}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc finish {} {
  if {$::failures > 0} {
    puts "CHANNELS FAIL"
    exit 1
  }
  puts "CHANNELS PASS"
  exit 0
}

if {![file readable $odb]} {
  fail "missing database $odb"
  finish
}
read_db $odb
set block [ord::get_db_block]

# partition copies, grouped into rows by their vertical extent
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  set row ""
  foreach key [dict keys $rows] {
    lassign $key bottom top
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      set row $key
    }
  }
  if {$row eq ""} {
    set row [list [$box yMin] [$box yMax]]
  }
  dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
}
if {[dict size $rows] == 0} {
  fail "no instance of $partition in $odb"
  finish
}

# plain channels: the gaps between neighbouring copies in a row
set widest 0.0
set narrowest 1e9
set channels 0
dict for {row copies} $rows {
  set copies [lsort -integer -index 0 $copies]
  foreach west [lrange $copies 0 end-1] east [lrange $copies 1 end] {
    lassign $west west_min west_max west_name
    lassign $east east_min east_max east_name
    set gap [ord::dbu_to_microns [expr {$east_min - $west_max}]]
    incr channels
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
    puts [format "channel %s to %s: %.3f um" $west_name $east_name $gap]
    if {$gap <= 0.0} {
      fail [format "%s and %s overlap by %.3f um" $west_name $east_name [expr {-$gap}]]
    } elseif {$gap > $limit} {
      fail [format "channel between %s and %s is %.3f um, over %.1f um" $west_name $east_name $gap $limit]
    }
  }
}
if {$channels == 0} {
  fail "no two copies of $partition share a row"
  finish
}
puts [format "figure channel_max_um %.3f" $widest]
puts [format "figure channel_min_um %.3f" $narrowest]
puts "$channels channels in [dict size $rows] rows"
finish
