# register tree (flow/gce_top/cts.tcl): lvt buffers, leaves of up to 24 sinks within 20 um
set cts_root_buffer $platform_clock_root
set cts_buffers $platform_clock_buffers
set cts_cluster_size 24
set cts_cluster_diameter 20

# trunk to the slots' clock pins: the entry and the spine's centre on the root buffer,
# the two halves of the spine on the largest clock buffer, a buffer beside each pin;
# the registers' mean arrival is brought within the window of the slots' pins plus
# their own insertion
set cts_trunk_clock core_clk
set cts_trunk_root $platform_clock_root
set cts_trunk_buffer BUFx16f_ASAP7_75t_L
set cts_trunk_leaf BUFx12_ASAP7_75t_L
set cts_trunk_window 6.0

# repeaters on the tree's runs along the spine longer than 80 um
set cts_repeater_buffer BUFx16f_ASAP7_75t_L
set cts_repeater_distance 80.0

# leaves more than 12 ps ahead of the target get delay (flow/gce_top/stage_cts.tcl); the
# delay buffer also serves registers hung on upper tree nets and the register root
set cts_balanced_clocks {core_clk fabric_clk}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_balance_window 12.0
# the steps ahead of early leaves' drivers (flow/gce_top/stage_cts.tcl): about 20 ps each
# at SS, up to the median of the sinks' arrivals
set cts_step_buffer BUFx2_ASAP7_75t_L
set cts_step_delay 20.0
set cts_balance_percentile 0.5

# port registers more than 20 ps after the mean get a leaf of their own (port limit 44.4 ps)
set cts_port_leaf_buffer BUFx16f_ASAP7_75t_L
set cts_port_window 20.0

# repair at both corners, as in the slot, with the slot's fast view in the session
set repair_corners {ss ff}
foreach child $blackboxes {
  dict lappend block_libs ff [file dirname $out]/$child/abstract/${child}_ff.lib
}
set setup_margin 10.0
set hold_margin 10.0
set repair_max_fanout 32
set repair_fanout_dont_use {HB* BUFx2_* BUFx3_*}

# hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's
# *xp* pattern bars with the weak cells: r10's repair stopped at 12,123 buffers
set platform_dont_use [concat [lsearch -all -inline -not -exact $platform_dont_use {*xp*_ASAP7*}] \
  [lmap letter {A B C D E F G I J K L M N O P Q R S T U V W X Y Z} {string cat $letter {*xp*_ASAP7*}}] {HAxp*_ASAP7*}]
