# gce_slot: one partition, placed eight times in gce_top
kind = "block"
kit = "asap7"

# ceiling: twice the slot's 44,000 cells, the planned size at LANES = 2 corrected
# to the first synthesis (the estimate was 26,000)
cells = 88000

[limits]
# the 3% per rail is shared: 1.0% inside a slot, 2.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR analysis, from the specification
macro_mw = { fakeram_256x64 = 1.6, fakeram7_128x64 = 0.9 }

# core clock: 1.125 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# slot outline fixed at RTL freeze for 56% starting utilization: 146.88 x 129.6 um
[[goal]]
figure = "die_area_um2"
max = 19035.7
