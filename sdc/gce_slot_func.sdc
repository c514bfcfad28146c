# core clock: 1.125 GHz
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sram liberty is typical only, so its arcs and checks carry 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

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

# port budgets: 60% of the period outside the slot for inputs, 70% for outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set slot_inputs [get_ports {blk_tvalid blk_tlast blk_tdata[*] blk_tuser[*] pix_tready cfg_* seam_in_valid seam_in_data[*] seam_out_ready core_rst_n scan_in[*]}]
set slot_outputs [get_ports {blk_tready pix_tvalid pix_tlast pix_tdata[*] pix_tuser[*] done seam_in_ready seam_out_valid seam_out_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 533.4 $slot_inputs
set_input_delay {*}$outside -min 0.0 $slot_inputs
set_output_delay {*}$outside -max 622.3 $slot_outputs
set_output_delay {*}$outside -min 0.0 $slot_outputs
