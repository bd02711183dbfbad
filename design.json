{
  "top": "vte",
  "files": [
    "rtl/vte_pkg.sv",
    "rtl/vte_sync.sv",
    "rtl/vte_clock_mux.sv",
    "rtl/vte_clock_gate.sv",
    "rtl/vte_clock_ctrl.sv",
    "rtl/vte_skid.sv",
    "rtl/vte_mask_coder.sv",
    "rtl/vte_addr_lane.sv",
    "rtl/vte_symbol_merge.sv",
    "rtl/vte_core_slice.sv",
    "rtl/vte_word_assembler.sv",
    "rtl/vte_packer.sv",
    "rtl/vte_sram.sv",
    "rtl/vte_trace_buffer.sv",
    "rtl/vte_drain.sv",
    "rtl/vte_ring_node.sv",
    "rtl/vte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vte_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/vte_model_pkg.sv",
      "tb/vte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gathers",
      "+test=wrap",
      "+test=stop",
      "+test=halt",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_fab_ring",
      "+test=reset_sweep",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vte_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
