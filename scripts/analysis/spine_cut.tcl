# Nets that cross a north-south cut of the top's spine on a placed database, by the
# register or port that drives them: each net's driver is traced back through buffers
# and inverters; a net driven by other logic is counted under its own net name with the
# numbers folded. A net crosses the cut when its pins lie on both sides of it and its
# pins' span meets the spine's height (a bounding-box estimate, not a route).
# Run: ODB=<placed .odb> CUT_X=<um> openroad -no_splash -exit scripts/analysis/spine_cut.tcl
# Used for records r29 and r30; not part of any check.
foreach name {ODB CUT_X} {
  if {![info exists ::env($name)]} {
    error "spine_cut: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set cut [ord::microns_to_dbu $::env(CUT_X)]
# the spine between the slot rows (flow/gce_top/setup.tcl)
set spine_south [ord::microns_to_dbu [expr {8.64 + 129.6}]]
set spine_north [ord::microns_to_dbu [expr {8.64 + 129.6 + 60.48}]]

proc source_of {net} {
  for {set hop 0} {$hop < 30} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return "logic [$net getName]"
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return "undriven"
    }
    set net $next
  }
  error "spine_cut: no source within 30 buffers of [$net getName]"
}

set total 0
array set count {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  if {[tcl::mathfunc::min {*}$xs] >= $cut || [tcl::mathfunc::max {*}$xs] <= $cut} {
    continue
  }
  if {[tcl::mathfunc::max {*}$ys] < $spine_south || [tcl::mathfunc::min {*}$ys] > $spine_north} {
    continue
  }
  incr total
  set name [string map [list "\\" ""] [source_of $net]]
  regsub {\$.*$} $name {} name
  regsub -all {\[\d+\]} $name {[N]} name
  regsub -all {\d+} [regsub {^logic } $name {}] {N} folded
  if {[string match "logic *" $name]} {
    set name "logic $folded"
  }
  incr count($name)
}
puts "spine_cut: $total nets cross x = $::env(CUT_X) um"
set rows {}
foreach name [array names count] {
  lappend rows [list $count($name) $name]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 24] {
  puts [format "spine_cut: %5d %s" {*}$row]
}
