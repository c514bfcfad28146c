# tree: lvt buffers, leaves of up to 24 sinks within 20 um; the slots' clock pins
# are macro sinks, balanced by the insertion delay of the routed slot's views
set cts_root_buffer $platform_clock_root
set cts_buffers $platform_clock_buffers
set cts_cluster_size 24
set cts_cluster_diameter 20

# leaves more than 12 ps ahead of the median get a delay buffer; the core clock
# is left alone here, since its slot pins are meant to lead the registers by the
# slots' own insertion delay and the balancing would count them as early leaves
set cts_balanced_clocks {fabric_clk}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_balance_window 12.0

# repair at both corners, as in the slot
set repair_corners {ss ff}
set setup_margin 10.0
set hold_margin 10.0
