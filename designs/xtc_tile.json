{
  "top": "xtc_tile",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_coef_table.sv",
    "rtl/xtc_pwl.sv",
    "rtl/xtc_lane.sv",
    "rtl/xtc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xtc_tb",
    "instance": "dut.g_tile[0].u_tile",
    "files": [
      "rtl/xtc_reset_sync.sv",
      "rtl/xtc_row_sram.sv",
      "rtl/xtc_wrap_link.sv",
      "rtl/xtc_beat_sequencer.sv",
      "rtl/xtc_feeder.sv",
      "rtl/xtc_coef_loader.sv",
      "rtl/xtc_config.sv",
      "rtl/xtc_top.sv",
      "model/xtc_model_pkg.sv",
      "tb/xtc_stimulus_pkg.sv",
      "tb/xtc_tb.sv"
    ],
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/xtc_tile/config.mk", "sdc": ["constraints/xtc_tile.func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
