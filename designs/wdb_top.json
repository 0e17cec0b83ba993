{
  "top": "wdb_top",
  "files": [
    "rtl/wdb_pkg.sv",
    "rtl/bank_alloc_chooser.sv",
    "rtl/bank_drain.sv",
    "rtl/bank_entry.sv",
    "rtl/bank_entry_ctrl.sv",
    "rtl/bank_line_store.sv",
    "rtl/bank_pin_regs.sv",
    "rtl/bank_read_out.sv",
    "rtl/top_cmp_fifo.sv",
    "rtl/top_config.sv",
    "rtl/top_drain_arbiter.sv",
    "rtl/top_fifo_reset.sv",
    "rtl/top_forward_out.sv",
    "rtl/top_hold_table.sv",
    "rtl/top_host_input.sv",
    "rtl/top_merge_north.sv",
    "rtl/top_merge_south.sv",
    "rtl/top_req_fifo.sv",
    "rtl/top_reset_sync.sv",
    "rtl/top_rwd_fifo.sv",
    "rtl/top_steering.sv",
    "rtl/wdb_bank.sv",
    "rtl/wdb_clock_gate.sv",
    "rtl/wdb_sram_64x64.sv",
    "rtl/wdb_sync.sv",
    "rtl/wdb_top.sv"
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
      "tb/wdb_ref_model.sv",
      "tb/wdb_top_tb.sv"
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
  "model": "tb/wdb_ref_model.sv",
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
