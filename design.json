{
  "top": "civet_aie",
  "files": [
    "rtl/common/civet_pkg.sv",
    "rtl/common/civet_sync.sv",
    "rtl/common/civet_reset_sync.sv",
    "rtl/common/civet_clock_gate.sv",
    "rtl/common/civet_sram_128x64.sv",
    "rtl/common/civet_sram_256x32.sv",
    "rtl/common/civet_sram_256x64.sv",
    "rtl/conv/*.sv",
    "rtl/contour/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "strm_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "strm_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "civet_aie_tb",
    "files": ["model/civet_model_pkg.sv", "tb/civet_aie_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=stream_reset",
      "+test=gate_drain",
      "+test=column_carry",
      "+test=extremes",
      "+test=tag_resync",
      "+test=border",
      "+test=reset_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/civet_model_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64", "civet_conv", "civet_contour"],
  "platform": "asap7",
  "flow": {"config": "flow/civet_aie/config.mk", "sdc": ["constraints/civet_aie.sdc"]},
  "goal": {"figure": "site_cycles_x_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
