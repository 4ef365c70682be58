{
  "top": "xru",
  "files": [
    "rtl/xru_pkg.sv",
    "rtl/xru_sync.sv",
    "rtl/xru_clock_gate.sv",
    "rtl/xru_sram_32x46.sv",
    "rtl/xru_sram_256x64.sv",
    "rtl/xru_sram_256x128.sv",
    "rtl/xru_lane_rx.sv",
    "rtl/xru_lane_realign.sv",
    "rtl/xru_lane_crc.sv",
    "rtl/xru_lane_reader.sv",
    "rtl/xru_lane.sv",
    "rtl/xru_payload_alloc.sv",
    "rtl/xru_payload_writer.sv",
    "rtl/xru_payload_queue.sv",
    "rtl/xru_payload.sv",
    "rtl/xru_hash.sv",
    "rtl/xru_merge.sv",
    "rtl/xru_parser.sv",
    "rtl/xru_tracker.sv",
    "rtl/xru_context.sv",
    "rtl/xru_record.sv",
    "rtl/xru_config.sv",
    "rtl/xru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xru_tb",
    "files": [
      "tb/xru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=resets",
      "+test=reset_cdc",
      "+test=exchanges",
      "+test=tracker",
      "+test=errors",
      "+test=backpressure",
      "+test=rate_sweep",
      "+test=stop_clock",
      "+test=config",
      "+test=fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xru_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
