source scripts/handoff/interfaces.tcl

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

# side from the die edge that the pin touches; supply pins may lie inside the outline
proc side {box} {
  global die
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[llength $sides] == 0} {
    return inside
  }
  return [join $sides -]
}

set rows {}
set failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set interface [port_interface $name]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set side [side $box]
      if {!$supply && $side ni {west east south north}} {
        puts "FAIL: $design pin $name at ([um [$box xMin]], [um [$box yMin]]) is on side $side"
        incr failures
      }
      lappend rows [list $name [string tolower [$bterm getIoType]] $interface $side [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
    }
  }
  if {$boxes == 0} {
    puts "FAIL: $design pin $name is not placed"
    incr failures
  }
}

set handle [open $::env(PINS_CSV).partial w]
puts $handle "pin,direction,interface,side,layer,x_um,y_um,width_um,height_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
file rename -force $::env(PINS_CSV).partial $::env(PINS_CSV)

# pins per interface and side
set counts {}
foreach row $rows {
  dict incr counts "[lindex $row 2] [lindex $row 3] [lindex $row 4]"
}
puts "$design: [llength [$block getBTerms]] ports, [llength $rows] pin shapes, die [um [$die dx]] x [um [$die dy]] um"
puts [format "%-10s %-12s %-5s %s" interface side layer shapes]
foreach key [lsort -dictionary [dict keys $counts]] {
  puts [format "%-10s %-12s %-5s %6d" {*}$key [dict get $counts $key]]
}
if {$failures > 0} {
  puts "PINS FAIL ($failures)"
  exit 1
}
puts "PINS PASS"
