{
  "top": "xtc_top",
  "files": [
    "build/coef_crc/src/rtl/xtc_pkg.sv",
    "build/coef_crc/src/rtl/xtc_clock_gate.sv",
    "build/coef_crc/src/rtl/xtc_reset_sync.sv",
    "build/coef_crc/src/rtl/xtc_coef_table.sv",
    "build/coef_crc/src/rtl/xtc_pwl.sv",
    "build/coef_crc/src/rtl/xtc_lane.sv",
    "build/coef_crc/src/rtl/xtc_tile.sv",
    "build/coef_crc/src/rtl/xtc_row_sram.sv",
    "build/coef_crc/src/rtl/xtc_wrap_link.sv",
    "build/coef_crc/src/rtl/xtc_beat_sequencer.sv",
    "build/coef_crc/src/rtl/xtc_feeder.sv",
    "build/coef_crc/src/rtl/xtc_coef_loader.sv",
    "build/coef_crc/src/rtl/xtc_config.sv",
    "build/coef_crc/src/rtl/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "build/coef_crc/src/model/xtc_model_pkg.sv",
      "build/coef_crc/src/tb/xtc_stimulus_pkg.sv",
      "build/coef_crc/src/tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=extremes,backpressure",
      "+test=rows,gaps",
      "+test=coef_guard",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=axi",
      "+test=crc_image,crc_restart,crc_refused,crc_decode",
      "+test=crc_core_reset,crc_cfg_reset,crc_first_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/coef_crc/src/model/xtc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "xtc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
