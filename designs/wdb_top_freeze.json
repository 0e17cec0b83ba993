{
  "top": "wdb_top",
  "files": [
    "build/freeze/src/rtl/wdb_pkg.sv",
    "build/freeze/src/rtl/bank_alloc_chooser.sv",
    "build/freeze/src/rtl/bank_drain.sv",
    "build/freeze/src/rtl/bank_entry.sv",
    "build/freeze/src/rtl/bank_entry_ctrl.sv",
    "build/freeze/src/rtl/bank_line_store.sv",
    "build/freeze/src/rtl/bank_pin_regs.sv",
    "build/freeze/src/rtl/bank_read_out.sv",
    "build/freeze/src/rtl/top_cmp_fifo.sv",
    "build/freeze/src/rtl/top_config.sv",
    "build/freeze/src/rtl/top_drain_arbiter.sv",
    "build/freeze/src/rtl/top_fifo_reset.sv",
    "build/freeze/src/rtl/top_forward_out.sv",
    "build/freeze/src/rtl/top_hold_table.sv",
    "build/freeze/src/rtl/top_host_input.sv",
    "build/freeze/src/rtl/top_merge_north.sv",
    "build/freeze/src/rtl/top_merge_south.sv",
    "build/freeze/src/rtl/top_req_fifo.sv",
    "build/freeze/src/rtl/top_reset_sync.sv",
    "build/freeze/src/rtl/top_rwd_fifo.sv",
    "build/freeze/src/rtl/top_steering.sv",
    "build/freeze/src/rtl/wdb_bank.sv",
    "build/freeze/src/rtl/wdb_clock_gate.sv",
    "build/freeze/src/rtl/wdb_sram_64x64.sv",
    "build/freeze/src/rtl/wdb_sync.sv",
    "build/freeze/src/rtl/wdb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdb_top_tb",
    "files": [
      "build/freeze/src/tb/wdb_ref_model.sv",
      "build/freeze/src/tb/wdb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random_wide +seed=1",
      "+test=random_narrow +seed=2",
      "+test=random_config +seed=3",
      "+test=workload +seed=1",
      "+test=repeat_line +seed=1",
      "+test=directed +seed=1",
      "+test=reset_core +seed=4",
      "+test=reset_link +seed=5",
      "+test=reset_both +seed=6",
      "+test=drain_order +seed=7",
      "+test=generations +seed=8",
      "+test=stalls +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/freeze/src/tb/wdb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "wdb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wdb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_writes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
