include = "signoff/gce_top.limits.toml"
design = "designs/gce_top.json"
patience = 4

[files]
synth = "build/flow/gce_top/1_synth.v"
odb = "build/flow/gce_top/final.odb"
gds = "build/flow/gce_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/gce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/gce_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

[[macro]]
name = "gce_slot"
lef = "build/flow/gce_slot/abstract/gce_slot.lef"
gds = "build/flow/gce_slot/final.gds"
lib = { slow = "build/flow/gce_slot/abstract/gce_slot_ss.lib", typical = "build/flow/gce_slot/abstract/gce_slot_tt.lib", fast = "build/flow/gce_slot/abstract/gce_slot_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, synchronized on both edges before use"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement in the flow; the RTL ties scan_out low"
