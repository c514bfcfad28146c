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
