{
  "top": "uop_cache",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/refill_pipe.v",
    "rtl/rp_if.v",
    "rtl/decode_queue.v",
    "rtl/form_table.v",
    "rtl/cracker.v",
    "rtl/context_table.v",
    "rtl/valid_array.v",
    "rtl/fetch_lookup.v",
    "rtl/line_builder.v",
    "rtl/stream_ctrl.v",
    "rtl/xbar_slice.v",
    "rtl/deliver.v",
    "rtl/uop_cache.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rp_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "uop_cache_tb",
    "files": [
      "tb/uop_cache_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses +then=order",
      "+test=contexts",
      "+test=redirects",
      "+test=stalls",
      "+test=credits",
      "+test=longforms",
      "+test=replace +then=certain_loop",
      "+test=flush",
      "+test=refill",
      "+test=reset_core +then=reset_heads",
      "+test=reset_rp +then=rp_abandon"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uop_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hobbit Enables Personal Communicators"
    ]
  }
}