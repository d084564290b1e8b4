{
  "top": "prs_top",
  "files": [
    "rtl/prs_sram_256x64.sv",
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_stripe_seq.sv",
    "rtl/prs_regs.sv",
    "rtl/prs_decimator.sv",
    "rtl/prs_quarter_rows.sv",
    "rtl/prs_mask_refiner.sv",
    "rtl/prs_base_filter.sv",
    "rtl/prs_coef_store.sv",
    "rtl/prs_line_store.sv",
    "rtl/prs_blend.sv",
    "rtl/prs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
      "tb/prs_tb_pkg.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=framing",
      "+test=overlap",
      "+test=commit",
      "+test=random",
      "+test=registers +ready=0",
      "+test=registers +ready=1",
      "+test=registers +ready=2",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
