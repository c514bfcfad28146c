# scan shift: 100 MHz on both clock ports
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# the fabric clock port shifts its own chain, asynchronous to the core clock
create_clock -name fabric_clk -period 10000.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 300.0 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: test_mode is held high
set_case_analysis 1 [get_ports test_mode]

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

# every port: 20% of the shift period outside
set core_inputs [get_ports {dec*_tvalid dec*_tlast dec*_tdata* dec*_tuser* rgba*_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {dec*_tready rgba*_tvalid rgba*_tlast rgba*_tdata* rgba*_tkeep* rgba*_tid* rgba*_tuser* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[9]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq scan_out[9]}]
set_input_delay {*}$core_outside -max 2000.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 2000.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$fabric_outside -max 2000.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# core reset: asynchronous, into its two-flop synchronizer
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
# bounded to the port budget of the shift period
set_max_delay -ignore_clock_latency 2000.0 -from [get_ports core_rst_n]
# asynchronous input: hold is meaningless before the synchronizer
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# the snapshot handshake and the fault event cross only through gce_sync, and the
# snapshot words are held stable while its request is up; the bound keeps the
# request and the words it qualifies within one shift cycle
set_max_delay -ignore_clock_latency 2000.0 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# crossing from the fabric clock: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the acknowledge, restart, want and fault request cross back through gce_sync alone;
# the bound keeps each crossing within one shift cycle
set_max_delay -ignore_clock_latency 2000.0 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# crossing to the fabric clock: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
