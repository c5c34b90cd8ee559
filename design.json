{
  "top": "lfib",
  "files": [
    "rtl/lfib_secded39_enc.sv",
    "rtl/lfib_secded39_dec.sv",
    "rtl/lfib_secded64_enc.sv",
    "rtl/lfib_secded64_dec.sv",
    "rtl/lfib_clock_gate.sv",
    "rtl/lfib_sram_label.sv",
    "rtl/lfib_sram_group.sv",
    "rtl/lfib_hv_stage.sv",
    "rtl/lfib_axi.sv",
    "rtl/lfib_lane.sv",
    "rtl/lfib_selector.sv",
    "rtl/lfib_walker.sv",
    "rtl/lfib_engine.sv",
    "rtl/lfib_regs.sv",
    "rtl/lfib_core.sv",
    "rtl/lfib.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lfib_tb",
    "files": [
      "tb/lfib_model_pkg.sv",
      "tb/lfib_tb_pkg.sv",
      "tb/lfib_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walk_idle",
      "+test=skew",
      "+test=coherence",
      "+test=lists",
      "+test=ecc",
      "+test=punt",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=events",
      "+test=hv"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lfib_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
