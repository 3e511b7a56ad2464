{
  "top": "karaka_sinc",
  "files": [
    "rtl/sinc_sync.sv",
    "rtl/sinc_sync_clear.sv",
    "rtl/sinc_sync_set.sv",
    "rtl/sinc_edge_watch.sv",
    "rtl/sinc_reset_sync.sv",
    "rtl/sinc_clock_gate.sv",
    "rtl/sinc_clock_mux.sv",
    "rtl/sinc_sram.sv",
    "rtl/sinc_clock_switch.sv",
    "rtl/sinc_registers.sv",
    "rtl/sinc_segment_writer.sv",
    "rtl/sinc_position.sv",
    "rtl/sinc_window.sv",
    "rtl/sinc_lane.sv",
    "rtl/sinc_output_buffer.sv",
    "rtl/karaka_sinc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bi",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_sb",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ras",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ras_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karaka_sinc_tb",
    "files": [
      "tb/karaka_sinc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=seams",
      "+test=backpressure",
      "+test=single_band",
      "+test=resets",
      "+test=switch",
    "+test=switch_rewrite",
    "+test=switch_release",
    "+test=cfg_reset_stopped_clock",
      "+test=scan",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/karaka_sinc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_bi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
