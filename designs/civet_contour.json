{
  "top": "civet_contour",
  "files": ["rtl/common/civet_pkg.sv", "rtl/common/civet_sram_256x64.sv", "rtl/contour/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "civet_aie_tb",
    "files": [
      "rtl/common/civet_sync.sv",
      "rtl/common/civet_reset_sync.sv",
      "rtl/common/civet_clock_gate.sv",
      "rtl/common/civet_sram_128x64.sv",
      "rtl/common/civet_sram_256x32.sv",
      "rtl/conv/*.sv",
      "rtl/top/*.sv",
      "model/civet_model_pkg.sv",
      "tb/civet_aie_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_contour",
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/civet_contour/config.mk", "sdc": ["constraints/civet_contour.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
