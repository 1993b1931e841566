{
  "top": "tarpon_tlb",
  "files": [
    "rtl/tarpon_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv",
    "rtl/walker/*.sv",
    "rtl/control/*.sv",
    "rtl/tlb_bank.sv",
    "rtl/tarpon_walker.sv",
    "rtl/tarpon_control.sv",
    "rtl/tarpon_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "tarpon_tb",
    "files": [
      "tb/tarpon_tb_pkg.sv",
      "tb/tarpon_axi_memory.sv",
      "tb/tarpon_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=runs",
      "+test=invalidate",
      "+test=exhaust",
      "+test=faults",
      "+test=handshake",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=replacement"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/tarpon_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "tlb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tarpon_tlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
