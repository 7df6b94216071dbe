{
  "top": "dts_tile",
  "files": ["rtl/dts_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.924, "target_ns": 0.924}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dts_tile_tb",
    "files": ["tb/dts_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=tile_workload",
      "+test=tile_empty_pairs",
      "+test=tile_config",
      "+test=tile_abort",
      "+test=tile_drop",
      "+test=tile_cut_tail",
      "+test=tile_freeze",
      "+test=tile_reset",
      "+test=tile_windows",
      "+test=tile_extremes",
      "+test=tile_bounds",
      "+test=tile_cut_walk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dts_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/settings.mk", "sdc": ["constraints/dts_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
