name,figure,value
gce_slot,bench_cycles,84216
gce_slot,bench_pixels_per_cycle,12.474
gce_slot,cell_area_um2,7972.2
gce_slot,core_area_um2,18821.5
gce_slot,die_area_um2,19035.6
gce_slot,excepted_endpoints,0
gce_slot,exceptions,4
gce_slot,hold_slack_ns,0.001164
gce_slot,period_ns,0.8889
gce_slot,power_mw,44.6514
gce_slot,setup_slack_ns,0.005217
gce_slot,synth_cells,42017
gce_slot,timed_endpoints,35176
gce_slot,wire_length_um,292452
gce_top,bench_cycles,83857
gce_top,bench_pixels_per_cycle,12.528
gce_top,cell_area_um2,12712.6
gce_top,core_area_um2,214603
gce_top,die_area_um2,215439
gce_top,excepted_endpoints,478
gce_top,exceptions,17
gce_top,hold_slack_ns,-0.017855
gce_top,max_delays_ns,2.8889
gce_top,period_ns,0.8889
gce_top,power_mw,405.199
gce_top,setup_slack_ns,-0.11194
gce_top,synth_cells,60578
gce_top,timed_endpoints,65116
gce_top,wire_length_um,1.41961e+06
