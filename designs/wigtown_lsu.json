{
  "top": "wigtown_lsu",
  "files": [
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_sram_64x256.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_sram_64x21.sv",
    "rtl/lsu_rf_64x64.sv",
    "rtl/lsu_addr_pipe.sv",
    "rtl/lsu_slice_in.sv",
    "rtl/lsu_stage_buf.sv",
    "rtl/lsu_slice_out.sv",
    "rtl/lsu_slice.sv",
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
    "rtl/wigtown_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wigtown_lsu_tb",
    "files": [
      "tb/lsu_ref_pkg.sv",
      "tb/wigtown_lsu_tb.sv"
    ],
    "inc": [],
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
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeregfile_64x64",
    "lsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wigtown_lsu/config.mk",
    "sdc": [
      "constraints/wigtown_lsu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
