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
lef = "build/flow/gce_slot/abstract/gce_slot_full.lef"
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

# ports that the interface fixes or leaves unread (Beverley-GCE interface, sections
# Bus behaviour, Register map and Beat fields)
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register bus has no wait states and always answers OKAY (interface, section Bus behaviour)"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a bit at 29 or 31: reserved bits read 0, and the identity word 0x4743_4501 has only bit 30 of the three (interface, sections Register map and Bus behaviour)"

[[allow]]
what = "constant_output"
names = ["rgba0_tid[2]"]
reason = "rgba0 carries slots 0 to 3 and TID names the slot, so its bit 2 is always 0 (interface, section Beat fields)"

# rgba1 carries slots 4 to 7, so every beat loads TID bit 2 as 1 into the merge's output
# slices; these registers have no reset, and synthesis ties their outputs to that 1. In
# both designs rgba1_tid[2] is then rgba1_tvalid, since a beat is loaded before valid rises
[[retimed]]
registers = ["u_gather.g_output[1].u_mid_slice.skid_data[286]", "u_gather.g_output[1].mid_data[286]", "u_gather.g_output[1].u_out_slice.skid_data[286]", "u_gather.g_output[1].out_data[286]"]
reason = "synthesis replaces the registers of rgba1's TID bit 2, always loaded as 1 (interface, section Beat fields), by that constant"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "word offsets only, and a transfer is taken on htrans[1] (NONSEQ or SEQ); hburst and hprot have no effect (interface, sections Register map and Bus behaviour)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies in bits 31 to 29, and writes to reserved bits are ignored (interface, sections Register map and Bus behaviour)"

# the register snapshot's crossing from fabric_clk to core_clk (specification and
# interface, section Configuration commit), and the scan inputs in func mode
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.ack", "u_regs.u_core.fault_req", "u_regs.u_core.restart", "u_regs.u_core.want", "u_regs.u_send.fault_ready", "u_regs.u_send.req"]
reason = "the snapshot's request and acknowledge and the fault report's handshake, each through a two-stage synchroniser into the other clock's domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.hold"]
reason = "the register snapshot: loaded in fabric_clk only while the crossing is idle, and taken in core_clk only after the synchronised request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slot*.scan_in"]
reason = "scan data into the slots' chains: in func mode scan_en is held low, so no register takes it (the func SDC's setup false path from scan_in); the shift mode times it against core_clk"
