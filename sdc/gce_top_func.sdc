# core clock: 1.125 GHz
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# fabric clock: 400 MHz, asynchronous to the core clock
create_clock -name fabric_clk -period 2500.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 75.0 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: scan multiplexers pass data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: test_mode is held low
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# timing views are written without port drivers, because write_timing_model
# would count the clock driver's delay into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports dec*_tready]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# decoder streams: 400 ps outside, tready included
set decoder_inputs [get_ports {dec*_tvalid dec*_tlast dec*_tdata* dec*_tuser*}]
set_input_delay {*}$core_outside -max 400.0 $decoder_inputs
set_input_delay {*}$core_outside -min 0.0 $decoder_inputs
set_output_delay {*}$core_outside -max 400.0 [get_ports dec*_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports dec*_tready]

# pixel outputs toward the scaler: 355 ps outside, tready included
set pixel_outputs [get_ports {rgba*_tvalid rgba*_tlast rgba*_tdata* rgba*_tkeep* rgba*_tid* rgba*_tuser*}]
set_output_delay {*}$core_outside -max 355.0 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs
set_input_delay {*}$core_outside -max 355.0 [get_ports rgba*_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rgba*_tready]

# ahb-lite and interrupt: 1,000 ps outside on the fabric clock, ahb_hresetn included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fabric_outside -max 1000.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan ports: chain 9 belongs to the fabric clock, the others to the core clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 400.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 400.0 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[9]}]
# functional mode: scan_en is held low, so no scan input reaches a register's next
# state (the rtl and equiv checks prove the final netlist equal to the RTL, which reads
# no scan input, with scan_en = 0); setup from them is a shift-mode path at 10 ns, and
# hold stays, so that the flow, which frees scan_en, repairs the shift paths' hold
set_false_path -setup -from [get_ports {scan_in[*]}]
set_output_delay {*}$fabric_outside -max 400.0 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[9]}]

# core reset: asynchronous, into its two-flop synchronizer
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
# bounded to one core period so every release reaches the synchronizer in one cycle
set_max_delay -ignore_clock_latency 888.9 -from [get_ports core_rst_n]
# asynchronous input: hold is meaningless before the synchronizer
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# the snapshot handshake and the fault event cross only through gce_sync, and the
# snapshot words are held stable while its request is up; one core period bounds
# the skew between the request and the words it qualifies
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# crossing from the fabric clock: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the acknowledge, restart, want and fault request cross back through gce_sync alone;
# one core period keeps each crossing well inside a fabric cycle
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# crossing to the fabric clock: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
