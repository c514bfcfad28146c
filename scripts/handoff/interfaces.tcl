# interface of a port, from its name
proc port_interface {name} {
  if {[regexp {^(dec[0-3]|rgba[01]|blk|pix|cfg|seam_in|seam_out|ahb)_} $name -> prefix]} {
    return $prefix
  }
  if {[regexp {^(scan_en|scan_in|scan_out|test_mode)(\[\d+\])?$} $name]} {
    return scan
  }
  switch -- $name {
    irq { return interrupt }
    done { return done }
    core_clk - fabric_clk { return clock }
    core_rst_n { return reset }
    VDD - VSS { return supply }
  }
  error "port $name belongs to no known interface"
}
