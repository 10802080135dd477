{
  "top": "pts_tile",
  "files": [
    "rtl/pts_pkg.sv",
    "rtl/pts_clock_gate.sv",
    "rtl/pts_prefix_adder.sv",
    "rtl/pts_lane.sv",
    "rtl/pts_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pts_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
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
      "rtl/pts_top.sv",
      "tb/pts_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pts_tile/config.mk",
    "sdc": [
      "constraints/pts_tile.sdc"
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