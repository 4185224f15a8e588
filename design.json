{
  "top": "ulcl",
  "files": [
    "rtl/ulcl_pkg.sv",
    "rtl/clock_div.sv",
    "rtl/clock_gate.sv",
    "rtl/ctl_regs.sv",
    "rtl/decide.sv",
    "rtl/egress.sv",
    "rtl/extract.sv",
    "rtl/hold_buffer.sv",
    "rtl/ingress.sv",
    "rtl/reset_ctrl.sv",
    "rtl/result_store.sv",
    "rtl/rewrite.sv",
    "rtl/source_match.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/stats.sv",
    "rtl/table_port.sv",
    "rtl/trie_level.sv",
    "rtl/ulcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ulcl_tb",
    "files": [
      "tb/ulcl_model.sv",
      "tb/ulcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=families",
      "+test=multihome",
      "+test=drops",
      "+test=parity",
      "+test=backpressure",
      "+test=framing",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=reset_order",
      "+test=commits",
      "+test=axi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ulcl_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ulcl_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
