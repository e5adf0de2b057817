{
  "top": "vpu_top",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/quad/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "host_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpu_top_tb",
    "files": [
      "tb/vpu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "vpu_quad"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/vpu_top/config.mk",
    "sdc": [
      "constraints/vpu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
