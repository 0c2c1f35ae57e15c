{
  "top": "dedup_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/event_counter.sv",
    "rtl/ring_node.sv",
    "rtl/lane_gear_table.sv",
    "rtl/lane_chunker.sv",
    "rtl/lane_block_buffer.sv",
    "rtl/lane_sha256.sv",
    "rtl/lane_staging.sv",
    "rtl/lane_context.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_egress.sv",
    "rtl/dedup_lane.sv",
    "rtl/top_arbiter.sv",
    "rtl/top_compare.sv",
    "rtl/top_fill_buffer.sv",
    "rtl/top_issue.sv",
    "rtl/top_locator.sv",
    "rtl/top_lookup.sv",
    "rtl/top_memories.sv",
    "rtl/top_miss_table.sv",
    "rtl/top_pipeline.sv",
    "rtl/top_queue.sv",
    "rtl/top_record_port.sv",
    "rtl/top_ring_registers.sv",
    "rtl/top_startup.sv",
    "rtl/top_update.sv",
    "rtl/sram_256x64.sv",
    "rtl/dedup_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dedup_tb",
    "files": [
      "tb/tb_report.sv",
      "tb/tb_sha256.sv",
      "tb/tb_gear.sv",
      "tb/tb_index_manager.sv",
      "tb/tb_ring_master.sv",
      "tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=order",
      "+test=early_fill",
      "+test=arbiter",
      "+test=ranges",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dedup_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dedup_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dedup_top/config.mk",
    "sdc": [
      "constraints/dedup_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
