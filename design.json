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
      "period_ns": 0.851,
      "target_ns": 0.851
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
      "+test=bist +sram_fault=u_probe.gen_bank[3].u_bank.u_key.u_macro:sa1:17:5 +expect_fail=3:17:0:1 +seed=1",
      "+test=bist +sram_fault=u_page.u_heap.gen_macro[1].u_sram.u_macro:cfin:40:7:41:7 +expect_fail=17:41:0:1 +seed=2",
      "+test=bist +sram_fault=u_page.u_index.gen_macro[0].u_sram.u_macro:adf:100:0:200:0 +expect_fail=24:200:0:1 +seed=3",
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
