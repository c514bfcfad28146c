# tree: lvt buffers, leaves of up to 24 sinks within 20 um
set cts_root_buffer $platform_clock_root
set cts_buffers $platform_clock_buffers
set cts_cluster_size 24
set cts_cluster_diameter 20

# leaves more than 12 ps ahead of the median get a delay buffer
set cts_balanced_clocks {core_clk}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_balance_window 12.0

# repair at both corners; the hold margin covers the 4 to 6 ps that flat timing
# reads worse inside a partition than the partition alone, and the 11 ps by which
# r09's input paths read worse routed than at global route (-1.3 ps at FF)
set repair_corners {ss ff}
set setup_margin 10.0
set hold_margin 15.0

# hold buffers keep the setup margin: without it three input paths took three each
# and missed setup by 14.5 ps at sign-off (record r12)
set hold_setup_margin $setup_margin
