{
  "top": "pts_top",
  "files": [
    "build/eco/src/rtl/pts_pkg.sv",
    "build/eco/src/rtl/pts_clock_gate.sv",
    "build/eco/src/rtl/pts_prefix_adder.sv",
    "build/eco/src/rtl/pts_lane.sv",
    "build/eco/src/rtl/pts_tile.sv",
    "build/eco/src/rtl/pts_sync.sv",
    "build/eco/src/rtl/pts_reset.sv",
    "build/eco/src/rtl/pts_input_stage.sv",
    "build/eco/src/rtl/pts_span_adder.sv",
    "build/eco/src/rtl/pts_span_tail.sv",
    "build/eco/src/rtl/pts_averaging_lane.sv",
    "build/eco/src/rtl/pts_event_counter.sv",
    "build/eco/src/rtl/pts_packet_control.sv",
    "build/eco/src/rtl/pts_span_ram.sv",
    "build/eco/src/rtl/pts_feeder.sv",
    "build/eco/src/rtl/pts_broadcast.sv",
    "build/eco/src/rtl/pts_result.sv",
    "build/eco/src/rtl/pts_register_port.sv",
    "build/eco/src/rtl/pts_register_file.sv",
    "build/eco/src/rtl/pts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/pts_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=directed +cases=build/eco/src/tests/cases/",
      "+test=cases +cases=build/eco/src/tests/cases/",
      "+test=regmap +cases=build/eco/src/tests/cases/",
      "+test=cfg_reset +cases=build/eco/src/tests/cases/",
      "+test=timeout +cases=build/eco/src/tests/cases/",
      "+test=backtoback +cases=build/eco/src/tests/cases/",
      "+test=shift +cases=build/eco/src/tests/cases/",
      "+test=markers +cases=build/eco/src/tests/cases/",
      "+test=saturate +cases=build/eco/src/tests/cases/",
      "+test=reset_traffic +cases=build/eco/src/tests/cases/",
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/pts_model.py",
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
