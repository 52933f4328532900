{
  "top": "cme_top",
  "files": [
    "rtl/cme_pkg.sv",
    "rtl/cme_clock_gate.sv",
    "rtl/cme_sram_256x128.sv",
    "rtl/cme_axi_slave.sv",
    "rtl/cme_core_registers.sv",
    "rtl/cme_dispatcher.sv",
    "rtl/cme_flow_lookup.sv",
    "rtl/cme_flow_save_arbiter.sv",
    "rtl/cme_flow_save_queue.sv",
    "rtl/cme_flow_sweep.sv",
    "rtl/cme_flow_way.sv",
    "rtl/cme_flow.sv",
    "rtl/cme_ingress.sv",
    "rtl/cme_class_map.sv",
    "rtl/cme_compactor.sv",
    "rtl/cme_context_cache.sv",
    "rtl/cme_dfa.sv",
    "rtl/cme_input_buffer.sv",
    "rtl/cme_lane_loader.sv",
    "rtl/cme_normalizer.sv",
    "rtl/cme_record_stage.sv",
    "rtl/cme_lane.sv",
    "rtl/cme_match_merge.sv",
    "rtl/cme_registers.sv",
    "rtl/cme_reset_register.sv",
    "rtl/cme_table_loader.sv",
    "rtl/cme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    },
    {
      "port": "axi_clk",
      "period_ns": 1.939394,
      "target_ns": 1.939394
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cme_tb",
    "files": [
      "tb/cme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=latency",
      "+test=migrate",
      "+test=switch10",
      "+test=collide",
      "+test=tables",
      "+test=random +seed=1",
      "+test=protocol",
      "+test=stress +seed=3",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cme_ref.py",
  "macros": [
    "fakeram_256x128",
    "cme_lane",
    "cme_flow"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cme_top/config.mk",
    "sdc": [
      "constraints/cme_top/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
