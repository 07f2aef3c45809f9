{
  "top": "sardonyx_are",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_sync.sv",
    "rtl/rx_ingress.sv",
    "rtl/run_writer.sv",
    "rtl/leaf_reader.sv",
    "rtl/merge_node.sv",
    "rtl/merge_fifo.sv",
    "rtl/merge_tree.sv",
    "rtl/combine.sv",
    "rtl/decision_queue.sv",
    "rtl/window_writer.sv",
    "rtl/beat_builder.sv",
    "rtl/window_reader.sv",
    "rtl/egress_stage.sv",
    "rtl/formatter.sv",
    "rtl/core_registers.sv",
    "rtl/mgmt_port.sv",
    "rtl/sardonyx_are.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "mgmt_clk",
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
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sardonyx_are_tb",
    "files": [
      "tb/are_bench_pkg.sv",
      "tb/sardonyx_are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=reset_core_alone",
      "+test=reset_mgmt_alone",
      "+test=reset_both_random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers",
      "+test=protocol_errors",
      "+test=index_edges",
      "+test=window_edges",
      "+test=window_rates",
      "+test=random_ready"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/are_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sardonyx_are.sdc"
    ]
  },
  "goal": {
    "figure": "bench_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
