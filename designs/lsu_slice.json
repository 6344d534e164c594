{
  "top": "lsu_slice",
  "files": [
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_sram_64x256.sv",
    "rtl/lsu_addr_pipe.sv",
    "rtl/lsu_slice_in.sv",
    "rtl/lsu_stage_buf.sv",
    "rtl/lsu_slice_out.sv",
    "rtl/lsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wigtown_lsu_tb",
    "files": [
      "rtl/lsu_sync.sv",
      "rtl/lsu_reset_sync.sv",
      "rtl/lsu_sram_64x21.sv",
      "rtl/lsu_rf_64x64.sv",
      "rtl/lsu_op_in.sv",
      "rtl/lsu_desc_cache.sv",
      "rtl/lsu_dispatch.sv",
      "rtl/lsu_coalescer.sv",
      "rtl/lsu_crossbar.sv",
      "rtl/lsu_merge_buffer.sv",
      "rtl/lsu_l1_req.sv",
      "rtl/lsu_return_stage.sv",
      "rtl/lsu_ring_station.sv",
      "rtl/lsu_config.sv",
      "rtl/wigtown_lsu.sv",
      "tb/lsu_ref_pkg.sv",
      "tb/wigtown_lsu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=workload",
      "+test=r2_store_load",
      "+test=r3_return_beat",
      "+test=r4_handles",
      "+test=r5_slot_reuse",
      "+test=r6_core_reset",
      "+test=r7_ring_reset",
      "+test=miss_fill",
      "+test=backpressure",
      "+test=bounds",
      "+test=ring_access",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_slice/config.mk",
    "sdc": [
      "constraints/lsu_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
