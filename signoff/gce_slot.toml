include = "signoff/gce_slot.limits.toml"
design = "designs/gce_slot.json"

[files]
synth = "build/flow/gce_slot/synth.v"
odb = "build/flow/gce_slot/final.odb"
gds = "build/flow/gce_slot/final.gds"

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
