{
  "top": "civet_conv",
  "files": [
    "rtl/common/civet_pkg.sv",
    "rtl/common/civet_clock_gate.sv",
    "rtl/common/civet_sram_128x64.sv",
    "rtl/common/civet_sram_256x32.sv",
    "rtl/conv/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "civet_aie_tb",
    "files": [
      "rtl/common/civet_sync.sv",
      "rtl/common/civet_reset_sync.sv",
      "rtl/common/civet_sram_256x64.sv",
      "rtl/contour/*.sv",
      "rtl/top/*.sv",
      "model/civet_model_pkg.sv",
      "tb/civet_aie_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_conv0",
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
  "macros": ["fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/civet_conv/config.mk", "sdc": ["constraints/civet_conv.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
