# tree: lvt buffers, leaves of up to 24 sinks within 20 um; the slots' clock pins
# are macro sinks, balanced by the insertion delay of the routed slot's views
set cts_root_buffer $platform_clock_root
set cts_buffers $platform_clock_buffers
set cts_cluster_size 24
set cts_cluster_diameter 20

# leaves more than 12 ps ahead of the median get a delay buffer; the slots' clock
# pins are left out, since they lead the registers by the slots' insertion delay
set cts_balanced_clocks {core_clk fabric_clk}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_balance_window 12.0

# repair at both corners, as in the slot, with the slot's fast view in the session
set repair_corners {ss ff}
foreach child $blackboxes {
  dict lappend block_libs ff [file dirname $out]/$child/abstract/${child}_ff.lib
}
set setup_margin 10.0
set hold_margin 10.0
