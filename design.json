{
  "top": "windlass_tc",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_128x64.v",
    "rtl/sram_2p_32x46.v",
    "rtl/sram_1p_256x64.v",
    "rtl/ahb_slave.v",
    "rtl/reg_bridge_fabric.v",
    "rtl/reg_bridge_core.v",
    "rtl/reg_file.v",
    "rtl/stream_writer.v",
    "rtl/stub_writer.v",
    "rtl/event_sequencer.v",
    "rtl/stub_finder.v",
    "rtl/reach_masks.v",
    "rtl/pair_test.v",
    "rtl/tracklet_queue.v",
    "rtl/pair_engine.v",
    "rtl/outer_crossbar.v",
    "rtl/lane_arbiter.v",
    "rtl/tag_tracker.v",
    "rtl/saturate.v",
    "rtl/pipelined_multiplier.v",
    "rtl/calc_tables.v",
    "rtl/tracklet_calc.v",
    "rtl/output_buffer.v",
    "rtl/windlass_tc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7143,
      "target_ns": 0.7143
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "windlass_tc_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/stub_source.sv",
      "tb/stream_sink.sv",
      "tb/event_scoreboard.sv",
      "tb/windlass_tc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=smoke,contention,out_of_range,skip",
      "+test=random",
      "+test=backpressure",
      "+test=truncation",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=workload",
      "+test=dense",
      "+test=lane_rate",
      "+test=status_window",
      "+test=fabric_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/windlass_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
