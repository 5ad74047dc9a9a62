{
  "top": "finch_dec",
  "files": [
    "rtl/finch_dec_pkg.sv",
    "rtl/finch_ahb_regs.sv",
    "rtl/finch_async_fifo.sv",
    "rtl/finch_clock_gate.sv",
    "rtl/finch_clock_mux.sv",
    "rtl/finch_coef_store.sv",
    "rtl/finch_dec.sv",
    "rtl/finch_dequant.sv",
    "rtl/finch_dispatch.sv",
    "rtl/finch_lane.sv",
    "rtl/finch_lb_perf.sv",
    "rtl/finch_lb_ram.sv",
    "rtl/finch_lift_step.sv",
    "rtl/finch_line_buffer.sv",
    "rtl/finch_output_stage.sv",
    "rtl/finch_pipe.sv",
    "rtl/finch_rct_green.sv",
    "rtl/finch_reset_sync.sv",
    "rtl/finch_sync.sv",
    "rtl/finch_test_clock_mux.sv",
    "rtl/finch_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dpll_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 1.683,
      "target_ns": 1.683
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "ahb_hresetn",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "dclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "finch_dec_tb",
    "files": [
      "tb/finch_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=narrow",
      "+test=regs",
      "+test=backpressure",
      "+test=small_frames",
      "+test=underflow",
      "+test=reset_dclk",
      "+test=reset_pclk",
      "+test=reset_ahb",
      "+test=reset_all",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/finch_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Latency-constrained scheduling"
    ]
  }
}