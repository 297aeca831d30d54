{
  "top": "groyne",
  "files": [
    "rtl/lib/sync2.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/clock_gate.v",
    "rtl/lib/sram_256x256.v",
    "rtl/lib/sram_64x256.v",
    "rtl/lib/sram_2048x39.v",
    "rtl/lib/sram_256x64.v",
    "rtl/dec/code_reader.v",
    "rtl/dec/column_buffer.v",
    "rtl/dec/decoder.v",
    "rtl/dec/lane_rotate.v",
    "rtl/dec/min_store.v",
    "rtl/dec/pending_table.v",
    "rtl/dec/post_store.v",
    "rtl/dec/q_store.v",
    "rtl/dec/read_rotator.v",
    "rtl/dec/row_array.v",
    "rtl/dec/row_lane.v",
    "rtl/dec/scheduler.v",
    "rtl/dec/sign_store.v",
    "rtl/dec/write_rotator.v",
    "rtl/apb_port.v",
    "rtl/reg_file.v",
    "rtl/stream_input.v",
    "rtl/input_buffer.v",
    "rtl/sequencer.v",
    "rtl/copy_scale.v",
    "rtl/readout_count.v",
    "rtl/worst_table.v",
    "rtl/grader.v",
    "rtl/groyne.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "groyne_tb",
    "files": [
      "tb/groyne_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early_stop",
      "+test=steps",
      "+test=backpressure +seed=3",
      "+test=apb",
      "+test=framing",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=7",
      "+test=both_resets +seed=11",
      "+test=worst_count +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/groyne_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/groyne_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_load_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}