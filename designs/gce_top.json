{
  "top": "gce_top",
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
    "rtl/gce_slot.sv",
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
    "rtl/gce_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gce_top_tb",
    "files": [
      "model/gce_ref_pkg.sv",
      "tb/gce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=landing,hop_rate,hop_stall,reset_seam,wide_corner,seam_store",
      "+test=tags,alias_rows,alias_tiles,late_outside,open_order,seam_alias,entry_alias,edge_alias"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gce_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "gce_slot"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gce_top/setup.tcl",
    "sdc": [
      "sdc/gce_top_func.sdc"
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