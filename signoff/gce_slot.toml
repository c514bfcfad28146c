include = "signoff/gce_slot.limits.toml"
design = "designs/gce_slot.json"

[files]
synth = "build/flow/gce_slot/1_synth.v"
odb = "build/flow/gce_slot/final.odb"
gds = "build/flow/gce_slot/final.gds"

# slot port budgets: 60% of the period outside the slot for inputs, 70% for outputs
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.6222]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan shift: 20% of the 10 ns period each way, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["sdc/gce_slot_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/gce_slot_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement in the flow; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["blk_tlast"]
reason = "the loader ends a block on the beat count that follows from its size in blk_tuser; the port keeps the slot's block input a whole AXI4-Stream interface"

[[allow]]
what = "unread_input"
names = ["cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "no slot configuration word has a field above bit 26, so synthesis drops those bits of the write register"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slot has no test-mode logic: its resets are synchronous inputs and its clock gates take scan_en; the port keeps the slot's pin set as planned"
