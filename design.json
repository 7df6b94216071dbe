{
  "top": "dts_top",
  "files": ["rtl/dts_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.924, "target_ns": 0.924},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dts_top_tb",
    "files": ["tb/dts_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=burst",
      "+test=router",
      "+test=alignment",
      "+test=config",
      "+test=abort",
      "+test=latency",
      "+test=empty_pairs",
      "+test=reset_compute",
      "+test=reset_apb",
      "+test=reset_bridge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dts_model.py",
  "macros": ["dts_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dts_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
