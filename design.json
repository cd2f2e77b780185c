{
  "top": "jaleo_nr",
  "files": [
    "rtl/jaleo_pkg.sv",
    "rtl/act_unit.sv",
    "rtl/ahb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/deep_filter.sv",
    "rtl/event_crossing.sv",
    "rtl/feature_stage.sv",
    "rtl/gain_stage.sv",
    "rtl/mac_array.sv",
    "rtl/mac_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/sync_2ff.sv",
    "rtl/weight_bus.sv",
    "rtl/weight_loader.sv",
    "rtl/jaleo_nr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jaleo_nr_tb",
    "files": [
      "tb/jaleo_nr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=restart",
      "+test=framing",
      "+test=readback",
      "+test=late_ack",
      "+test=weight_reload",
      "+test=shift_hold",
      "+test=commit_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jaleo_nr_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_over_mac",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
