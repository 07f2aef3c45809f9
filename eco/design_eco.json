{
  "top": "sardonyx_are",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/cdc_sync.sv",
    "build/eco/src/rtl/rx_ingress.sv",
    "build/eco/src/rtl/run_writer.sv",
    "build/eco/src/rtl/leaf_reader.sv",
    "build/eco/src/rtl/merge_node.sv",
    "build/eco/src/rtl/merge_fifo.sv",
    "build/eco/src/rtl/merge_tree.sv",
    "build/eco/src/rtl/combine.sv",
    "build/eco/src/rtl/decision_queue.sv",
    "build/eco/src/rtl/window_writer.sv",
    "build/eco/src/rtl/beat_builder.sv",
    "build/eco/src/rtl/window_reader.sv",
    "build/eco/src/rtl/egress_stage.sv",
    "build/eco/src/rtl/formatter.sv",
    "build/eco/src/rtl/core_registers.sv",
    "build/eco/src/rtl/mgmt_port.sv",
    "build/eco/src/rtl/sardonyx_are.sv"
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
      "build/eco/src/tb/are_bench_pkg.sv",
      "build/eco/src/tb/sardonyx_are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_saturating"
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
      "+test=random_ready",
      "+test=saturation"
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
