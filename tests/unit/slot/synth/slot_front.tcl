yosys -import
libcache -scl -dir $::env(OUT)/scl

set root $::env(ROOT)
set out $::env(OUT)
set libs [glob $out/lib/*.lib]

foreach lib $libs {
  read_liberty -lib $lib
}

# the back end is a blackbox unless PIPE=rtl
if {$::env(PIPE) eq "rtl"} {
  set pipe {}
  foreach name {addrgen transpose upsample csc blend pack pipe} {
    lappend pipe $root/rtl/slot_$name.sv
  }
} else {
  set pipe [list $root/tests/unit/slot/synth/bb_slot_pipe.sv]
}

read_slang $root/rtl/gce_pkg.sv $root/tests/unit/slot/synth/bb_sram.sv $root/rtl/gce_clock_gate.sv \
  {*}$pipe $root/rtl/slot_cfg.sv $root/rtl/slot_seam_store.sv $root/rtl/slot_loader.sv \
  $root/rtl/gce_slot.sv --top gce_slot
hierarchy -check -top gce_slot
synth -flatten -top gce_slot

# combinational paths from an input port to an output port, not through a flop or a blackbox
set traversal "i:* %co*:-\[Q\]:-slot_pipe,gce_sram_256x64,gce_sram_128x64,ICGx1_ASAP7_75t_R o:* %i"
tee -o $out/port_paths.txt select -list {*}$traversal

dfflibmap -liberty $out/lib/SEQ_RVT_SS.lib
# abc fails on this merge order unless the simple gates come first
set abc_libs {}
foreach name {SIMPLE INVBUF AO OA} {
  lappend abc_libs -liberty [glob $out/lib/${name}_*.lib]
}
abc -D 889 -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs
opt_clean -purge
tee -o $out/cells.txt stat
write_verilog -noattr $out/gce_slot_front.v
