# gce_top: the engine's top level, with eight gce_slot partitions
kind = "block"
kit = "asap7"

# ceiling: twice the top's own 45,000 cells, the planned size corrected to the
# first synthesis at LANES = 2 (the estimate was 15,000)
cells = 90000

[limits]
# the 3% per rail is shared: 1.0% inside a slot, 2.0% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock: 1.125 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

# AHB-Lite fabric clock: 400 MHz, asynchronous to core_clk
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# decoder streams, west edge: 400 ps each way, tready included
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 10.0

# pixel outputs toward the abutting scaler, east edge: 355 ps each way
[[timing.port]]
name = ["rgba*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# AHB-Lite and interrupt, north edge: 1,000 ps each way on fabric_clk
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in functional mode, where only scan_out can carry a path
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# every port in scan shift, 20% of the 10 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained throughput on four back-to-back 90-degree 2x2 grids of 256x256 tiles with alpha
[[goal]]
figure = "bench_pixels_per_cycle"
min = 12.0

# die outline fixed at RTL freeze (commit 303edc9): 639.36 x 328.32 um
[[goal]]
figure = "die_area_um2"
max = 209915.0
