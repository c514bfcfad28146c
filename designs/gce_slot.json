{
  "top": "gce_slot",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/gce_sync.sv",
    "rtl/gce_clock_gate.sv",
    "rtl/gce_sram_256x64.sv",
    "rtl/gce_sram_128x64.sv",
    "rtl/slot_cfg.sv",
    "rtl/slot_seam_store.sv",
    "rtl/slot_loader.sv",
    "rtl/slot_addrgen.sv",
    "rtl/slot_transpose.sv",
    "rtl/slot_upsample.sv",
    "rtl/slot_csc.sv",
    "rtl/slot_blend.sv",
    "rtl/slot_pack.sv",
    "rtl/slot_pipe.sv",
    "rtl/gce_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gce_top_tb",
    "files": [
      "rtl/gce_ahb_regs.sv",
      "rtl/gce_cfg_bcast.sv",
      "rtl/gce_gather.sv",
      "rtl/gce_land.sv",
      "rtl/gce_map.sv",
      "rtl/gce_pack.sv",
      "rtl/gce_regs.sv",
      "rtl/gce_request.sv",
      "rtl/gce_reset.sv",
      "rtl/gce_scoreboard.sv",
      "rtl/gce_slice.sv",
      "rtl/gce_snap_core.sv",
      "rtl/gce_snap_send.sv",
      "rtl/gce_top.sv",
      "rtl/gce_xbar.sv",
      "model/gce_ref_pkg.sv",
      "tb/gce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slot0",
    "plusargs": [
      "+test=workload",
      "+test=orientations",
      "+test=crop",
      "+test=backpressure",
      "+test=skew",
      "+test=stall",
      "+test=order",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=registers",
      "+test=reset_seam,wide_corner,seam_store"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gce_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gce_slot/setup.tcl",
    "sdc": [
      "sdc/gce_slot_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}