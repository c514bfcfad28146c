set odb $::env(SLVT_ODB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
if {![file readable $odb]} {
  puts "FAIL: missing database $odb"
  puts "SLVT FAIL"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set design [$block getName]

# standard cells only: macros, hardened blocks, taps, fill and decap are left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL: $design has no standard cells in $odb"
  puts "SLVT FAIL"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "figure slvt_pct_%s %.2f" $design $share]
puts [format "%s: %d SLVT cells of %d standard cells, limit %.1f%%" $design $slvt $cells $limit]
if {$share > $limit} {
  puts [format "FAIL: %s SLVT share %.2f%% is over %.1f%%" $design $share $limit]
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
