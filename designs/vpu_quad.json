{
  "top": "vpu_quad",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/lib/vpu_clock_gate.sv",
    "rtl/quad/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vpu_top_tb",
    "files": [
      "rtl/vpu_pkg.sv",
      "rtl/lib/*.sv",
      "rtl/top/*.sv",
      "tb/vpu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=simd_arith",
      "+test=line_mem",
      "+test=ring",
      "+test=mimd",
      "+test=ring_flow",
      "+test=mode_switch",
      "+test=reset_core",
      "+test=reset_host",
      "+test=line_flow",
      "+test=mem_heavy",
      "+test=line_rate",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpu_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/vpu_quad/config.mk",
    "sdc": [
      "constraints/vpu_quad.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
