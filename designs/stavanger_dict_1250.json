{
  "top": "stavanger_dict",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_hash.sv",
    "rtl/bank_arbiter.sv",
    "rtl/table_bank.sv",
    "rtl/read_crossbar.sv",
    "rtl/probe_compare.sv",
    "rtl/allocator.sv",
    "rtl/probe_core.sv",
    "rtl/small_fifo.sv",
    "rtl/stream_input.sv",
    "rtl/config_registers.sv",
    "rtl/value_heap.sv",
    "rtl/replay_buffer.sv",
    "rtl/index_buffer.sv",
    "rtl/size_estimator.sv",
    "rtl/page_controller.sv",
    "rtl/hybrid_encoder.sv",
    "rtl/plain_packer.sv",
    "rtl/stream_output.sv",
    "rtl/page_engine.sv",
    "rtl/mbist_controller.sv",
    "rtl/jtag_tap.sv",
    "rtl/stavanger_dict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "stavanger_dict_tb",
    "files": [
      "tb/macros/sram_test_pkg.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/stavanger_dict_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=bist",
      "+test=bist_faults +group=1 +seed=1",
      "+test=bist_faults +group=2 +seed=2",
      "+test=resets +reset=rst_n +seed=1",
      "+test=resets +reset=trst_n +seed=2 +verilator+rand+reset+2",
      "+test=fallback",
      "+test=table",
      "+test=configuration",
      "+test=backpressure +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stavanger_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stavanger_dict.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_lane_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
