{
  "top": "ecf_top",
  "files": [
    "rtl/ecf_clock_gate.sv",
    "rtl/ecf_tile_ctrl.sv",
    "rtl/ecf_region_store.sv",
    "rtl/ecf_seed_finder.sv",
    "rtl/ecf_pick_mask.sv",
    "rtl/ecf_window_sum.sv",
    "rtl/ecf_formatter.sv",
    "rtl/ecf_tile.sv",
    "rtl/ecf_sync2.sv",
    "rtl/ecf_reset_sync.sv",
    "rtl/ecf_input_stage.sv",
    "rtl/ecf_stream_pipe.sv",
    "rtl/ecf_word_pipe.sv",
    "rtl/ecf_crossing.sv",
    "rtl/ecf_config.sv",
    "rtl/ecf_merge.sv",
    "rtl/ecf_status_sync.sv",
    "rtl/ecf_ahb_regs.sv",
    "rtl/ecf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83167,
      "target_ns": 0.83167
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ecf_tb",
    "files": [
      "tb/ecf_tb_pkg.sv",
      "tb/ecf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=edges",
      "+test=row_reuse",
      "+test=reset_release",
      "+test=config_order",
      "+test=reconfigure",
      "+test=reset_alone",
      "+test=stream_faults",
      "+test=reset_crossing",
      "+test=registers",
      "+test=tile_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecf_model.py",
  "macros": [
    "ecf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}
