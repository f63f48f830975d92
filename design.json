{
  "top": "daetra_slb",
  "files": [
    "rtl/slb_pkg.sv",
    "rtl/slb_sync.sv",
    "rtl/slb_reset_sync.sv",
    "rtl/slb_clock_gate.sv",
    "rtl/slb_sram_bank.sv",
    "rtl/slb_sram_map.sv",
    "rtl/slb_sram_park.sv",
    "rtl/slb_ingress.sv",
    "rtl/slb_flow_hash.sv",
    "rtl/slb_cookie.sv",
    "rtl/slb_map.sv",
    "rtl/slb_table.sv",
    "rtl/slb_install.sv",
    "rtl/slb_compare.sv",
    "rtl/slb_hazard.sv",
    "rtl/slb_park.sv",
    "rtl/slb_decision.sv",
    "rtl/slb_passthrough.sv",
    "rtl/slb_control.sv",
    "rtl/daetra_slb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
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
    "top": "daetra_slb_tb",
    "files": [
      "tb/daetra_slb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=park",
      "+test=full,starve",
      "+test=backpressure",
      "+test=bucket,nontcp",
      "+test=alias",
      "+test=swap",
      "+test=close",
      "+test=control",
      "+test=reset,passthrough",
      "+test=core_reset +pclk_ns=20",
      "+test=core_reset +pclk_ns=14.286"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slb_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
