{
  "top": "pts_top",
  "files": [
    "rtl/pts_pkg.sv",
    "rtl/pts_clock_gate.sv",
    "rtl/pts_prefix_adder.sv",
    "rtl/pts_lane.sv",
    "rtl/pts_tile.sv",
    "rtl/pts_sync.sv",
    "rtl/pts_reset.sv",
    "rtl/pts_input_stage.sv",
    "rtl/pts_span_adder.sv",
    "rtl/pts_span_tail.sv",
    "rtl/pts_averaging_lane.sv",
    "rtl/pts_event_counter.sv",
    "rtl/pts_packet_control.sv",
    "rtl/pts_span_ram.sv",
    "rtl/pts_feeder.sv",
    "rtl/pts_broadcast.sv",
    "rtl/pts_result.sv",
    "rtl/pts_register_port.sv",
    "rtl/pts_register_file.sv",
    "rtl/pts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pts_tb",
    "files": [
      "tb/pts_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=directed",
      "+test=cases",
      "+test=regmap",
      "+test=cfg_reset",
      "+test=timeout",
      "+test=backtoback",
      "+test=shift",
      "+test=markers",
      "+test=saturate",
      "+test=reset_traffic",
      "+test=workload",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pts_model.py",
  "macros": [
    "fakeregfile_128x64",
    "pts_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pts_top/config.mk",
    "sdc": [
      "constraints/pts_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}