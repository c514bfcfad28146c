source flow/common/platform.tcl
suppress_message STA 1212
foreach lib [concat [platform_cell_libs $::env(VIEW_CORNER)] [platform_macro_libs]] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# netlist without taps, fill and decap, which have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# parasitics estimated from placement stand in for extraction until the levels are routed
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
