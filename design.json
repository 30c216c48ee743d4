{
  "top": "rxa_top",
  "files": [
    "rtl/rxa_sram_256x64.v",
    "rtl/rxa_clock_gate.v",
    "rtl/rxa_round_robin.v",
    "rtl/rxa_rule_compare.v",
    "rtl/rxa_context.v",
    "rtl/rxa_lane.v",
    "rtl/rxa_event_queue.v",
    "rtl/rxa_credit_queue.v",
    "rtl/rxa_engine.v",
    "rtl/rxa_sram_256x32.v",
    "rtl/rxa_sync.v",
    "rtl/rxa_reset_sync.v",
    "rtl/rxa_queue.v",
    "rtl/rxa_ingress.v",
    "rtl/rxa_flow_table.v",
    "rtl/rxa_dispatch.v",
    "rtl/rxa_feeder.v",
    "rtl/rxa_payload_bank.v",
    "rtl/rxa_merge.v",
    "rtl/rxa_apb_regs.v",
    "rtl/rxa_rule_load.v",
    "rtl/rxa_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxa_tb",
    "files": [
      "tb/rxa_model.sv",
      "tb/rxa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=mixed",
      "+test=backpressure",
      "+test=nullbeats",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=enable",
      "+test=rules",
      "+test=rule_clear_stale",
      "+test=rule_write_core_reset",
      "+test=rule_apb_reset_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxa_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "rxa_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxa_top/config.mk",
    "sdc": [
      "constraints/rxa_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
