set design gce_slot

# outline: a multiple of 1.728 um across and 8.64 um up, so both orientations share the top's grid
set die_width 146.88
set die_height 129.6
set utilization_target 56.0

# core: two rows in from the north and south edges, so the outer rails keep their vias
set core_margin_x 0.216
set core_margin_y 0.54

# routing and pins
set min_route_layer M2
set max_route_layer M6
set pin_layer_across M5
set pin_layer_up M4
set pin_sides {
  south {blk_* pix_* done cfg_* core_clk core_rst_n scan_* test_mode}
  west {seam_in_*}
  east {seam_out_*}
}

# synthesis
set clock_port core_clk
set clock_period 888.9
set clock_gate_min_flops 8
set blackboxes {}

# scan: chains per clock domain, on scan_in[k] and scan_out[k]
set scan_chains {core_clk {0 1}}

# placement
set place_density 0.66
set timing_corners {ss}
