{
  "top": "ecf_top",
  "files": [
    "build/eco/rtl/ecf_clock_gate.sv",
    "build/eco/rtl/ecf_tile_ctrl.sv",
    "build/eco/rtl/ecf_region_store.sv",
    "build/eco/rtl/ecf_seed_finder.sv",
    "build/eco/rtl/ecf_pick_mask.sv",
    "build/eco/rtl/ecf_window_sum.sv",
    "build/eco/rtl/ecf_formatter.sv",
    "build/eco/rtl/ecf_tile.sv",
    "build/eco/rtl/ecf_sync2.sv",
    "build/eco/rtl/ecf_reset_sync.sv",
    "build/eco/rtl/ecf_input_stage.sv",
    "build/eco/rtl/ecf_stream_pipe.sv",
    "build/eco/rtl/ecf_word_pipe.sv",
    "build/eco/rtl/ecf_crossing.sv",
    "build/eco/rtl/ecf_config.sv",
    "build/eco/rtl/ecf_merge.sv",
    "build/eco/rtl/ecf_status_sync.sv",
    "build/eco/rtl/ecf_ahb_regs.sv",
    "build/eco/rtl/ecf_top.sv"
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
      "build/eco/tb/ecf_tb_pkg.sv",
      "build/eco/tb/ecf_tb.sv"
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
  "model": "build/eco/model/ecf_model.py",
  "macros": [
    "ecf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco/constraints/ecf_top_func.sdc"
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
