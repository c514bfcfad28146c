set design gce_top

# outline: west strip, four slot columns and three channels, east strip across;
# margins, two slot rows and the spine up
set strip_width 15.552
set channel_width 6.912
set margin_height 8.64
set spine_height 60.48
set slot_width 146.88
set slot_height 129.6
set die_width [expr {2 * $strip_width + 4 * $slot_width + 3 * $channel_width}]
set die_height [expr {2 * $margin_height + 2 * $slot_height + $spine_height}]

# core: two rows in from the north and south edges, as in the slot
set core_margin_x 0.216
set core_margin_y 0.54

# routing and pins: M8 and M9 carry power only
set min_route_layer M2
set max_route_layer M7
set pin_layer_across M5
set pin_layer_up M4
set pin_sides {
  west {dec*}
  east {rgba*}
  north {ahb_* irq core_clk fabric_clk core_rst_n scan_* test_mode}
}

# synthesis: the slot is a hardened block
set clock_port core_clk
set clock_period 888.9
set clock_gate_min_flops 8
set blackboxes {gce_slot}

# scan: the top's own chains, one per clock domain
set scan_chains {core_clk {8} fabric_clk {9}}

# placement
set place_density 0.60
set timing_corners {ss}
