{
  "top": "tlb_stage",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/fill_buffer.sv",
    "rtl/invalidation_engine.sv",
    "rtl/l2_arbiter.sv",
    "rtl/l2tlb_port.sv",
    "rtl/lookup_check.sv",
    "rtl/lookup_port.sv",
    "rtl/promotion_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/rob_broadcast.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/staging_bank.sv",
    "rtl/staging_crossbar.sv",
    "rtl/staging_state.sv",
    "rtl/sync_cell.sv",
    "rtl/tlb_stage.sv",
    "rtl/update_log.sv",
    "rtl/walk_cache.sv",
    "rtl/walk_engine.sv",
    "rtl/walk_request_table.sv",
    "rtl/walk_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlb_stage_tb",
    "files": [
      "tb/tlb_tb_pkg.sv",
      "tb/lookup_driver.sv",
      "tb/rob_model.sv",
      "tb/l2_cache_model.sv",
      "tb/l2tlb_sink.sv",
      "tb/inv_driver.sv",
      "tb/apb_master.sv",
      "tb/tlb_scoreboard.sv",
      "tb/tlb_stage_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=squash_pipeline",
      "+test=alias_row",
      "+test=tag_wrap",
      "+test=inv_handoff",
      "+test=walk_response",
      "+test=owner_store",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=erratum_a0",
      "+test=two_stage",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlb_model",
  "macros": [
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "walk_interval_at_12_slots_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
