{
  "top": "rfe",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/rfe.sv",
    "rtl/rfe_apb.sv",
    "rtl/rfe_arbiter.sv",
    "rtl/rfe_bank_ram.sv",
    "rtl/rfe_clock_mux.sv",
    "rtl/rfe_core_regs.sv",
    "rtl/rfe_counter.sv",
    "rtl/rfe_dense.sv",
    "rtl/rfe_emb_lane.sv",
    "rtl/rfe_fusion.sv",
    "rtl/rfe_icg.sv",
    "rtl/rfe_lane_buffer.sv",
    "rtl/rfe_merge.sv",
    "rtl/rfe_port_buffer.sv",
    "rtl/rfe_post_ingress.sv",
    "rtl/rfe_query_load.sv",
    "rtl/rfe_query_ram.sv",
    "rtl/rfe_reset_ctrl.sv",
    "rtl/rfe_reset_sync.sv",
    "rtl/rfe_result_fifo.sv",
    "rtl/rfe_result_ram.sv",
    "rtl/rfe_router.sv",
    "rtl/rfe_shard.sv",
    "rtl/rfe_shard_sweep.sv",
    "rtl/rfe_sparse.sv",
    "rtl/rfe_store.sv",
    "rtl/rfe_store_ram.sv",
    "rtl/rfe_sync.sv",
    "rtl/rfe_top16.sv",
    "rtl/rfe_weight_read.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfe_tb",
    "files": [
      "tb/rfe_tb_pkg.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=virus",
      "+test=banks",
      "+test=saturation",
      "+test=backpressure",
      "+test=guard",
      "+test=boundary",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "macros": [
    "rfe_shard",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rfe.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/rfe_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "query_interval_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
