{
  "top": "ptw_slice",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/c0/ptw_sram_128x64.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_slice_skid.sv",
    "rtl/ptw_slice_replay.sv",
    "rtl/ptw_slice_maint.sv",
    "rtl/ptw_ulc_entry.sv",
    "rtl/ptw_ulc.sv",
    "rtl/ptw_walker.sv",
    "rtl/c0/ptw_pde_cache.sv",
    "rtl/ptw_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptw_slice_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/ptw_ref_pkg.sv",
      "tb/ptw_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=hits",
      "+test=large",
      "+test=fill",
      "+test=replace",
      "+test=inval",
      "+test=ulc",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=inval_busy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ptw_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptw_slice_c0/config.mk",
    "sdc": [
      "constraints/ptw_slice_c0.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pde_hit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
