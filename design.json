{
  "top": "dmfb",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/dmfb_inbuf.sv",
    "rtl/dmfb_rate.sv",
    "rtl/dmfb_gearbox.sv",
    "rtl/dmfb_xbar.sv",
    "rtl/dmfb_matcher.sv",
    "rtl/dmfb_label.sv",
    "rtl/dmfb_stage.sv",
    "rtl/dmfb_frame.sv",
    "rtl/dmfb_axi.sv",
    "rtl/dmfb_regs.sv",
    "rtl/dmfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "dmfb_tb",
    "files": [
      "tb/dmfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=underflow",
      "+test=extremes",
      "+test=signdrop",
      "+test=mixed",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_sweep",
      "+test=enable_strobe",
      "+test=config",
      "+test=idle_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dmfb_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "dac_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_matcher_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
