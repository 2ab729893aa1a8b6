{
  "top": "korat_ptw",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_sram_128x64.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_slice_skid.sv",
    "rtl/ptw_slice_replay.sv",
    "rtl/ptw_slice_maint.sv",
    "rtl/ptw_ulc_entry.sv",
    "rtl/ptw_ulc.sv",
    "rtl/ptw_walker.sv",
    "rtl/ptw_pde_cache.sv",
    "rtl/ptw_slice.sv",
    "rtl/ptw_sram_64x256.sv",
    "rtl/ptw_sync2.sv",
    "rtl/ptw_reset_sync.sv",
    "rtl/ptw_fifo2.sv",
    "rtl/ptw_core_port.sv",
    "rtl/ptw_mst_arbiter.sv",
    "rtl/ptw_mst.sv",
    "rtl/ptw_inv_seq.sv",
    "rtl/ptw_leaf_check.sv",
    "rtl/ptw_llb.sv",
    "rtl/ptw_memq.sv",
    "rtl/ptw_completion.sv",
    "rtl/ptw_backend.sv",
    "rtl/ptw_regs.sv",
    "rtl/korat_ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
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
    "top": "korat_ptw_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/ptw_ref_pkg.sv",
      "tb/korat_ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +requests=5000",
      "+test=random +seed=4 +llb_off",
      "+test=corner +seed=5",
      "+test=merge",
      "+test=large",
      "+test=update",
      "+test=shootdown +seed=3",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ptw_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "ptw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/korat_ptw/config.mk",
    "sdc": [
      "constraints/korat_ptw.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walks_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
