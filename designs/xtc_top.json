{
  "top": "xtc_top",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_reset_sync.sv",
    "rtl/xtc_coef_table.sv",
    "rtl/xtc_pwl.sv",
    "rtl/xtc_lane.sv",
    "rtl/xtc_tile.sv",
    "rtl/xtc_row_sram.sv",
    "rtl/xtc_wrap_link.sv",
    "rtl/xtc_beat_sequencer.sv",
    "rtl/xtc_feeder.sv",
    "rtl/xtc_coef_loader.sv",
    "rtl/xtc_config.sv",
    "rtl/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "cfg_clk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xtc_tb",
    "files": ["model/xtc_model_pkg.sv", "tb/xtc_stimulus_pkg.sv", "tb/xtc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=extremes",
      "+test=rows",
      "+test=gaps",
      "+test=backpressure",
      "+test=coef_guard",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "xtc_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/xtc_top/config.mk", "sdc": ["constraints/xtc_top.func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
