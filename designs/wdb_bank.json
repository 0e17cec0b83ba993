{
  "top": "wdb_bank",
  "files": [
    "rtl/wdb_pkg.sv",
    "rtl/wdb_sram_64x64.sv",
    "rtl/wdb_clock_gate.sv",
    "rtl/wdb_sync.sv",
    "rtl/bank_alloc_chooser.sv",
    "rtl/bank_drain.sv",
    "rtl/bank_entry.sv",
    "rtl/bank_entry_ctrl.sv",
    "rtl/bank_line_store.sv",
    "rtl/bank_pin_regs.sv",
    "rtl/bank_read_out.sv",
    "rtl/wdb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wdb_bank_tb",
    "files": [
      "tb/wdb_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=nocombine +seed=4",
      "+test=alloc +seed=5",
      "+test=sweep +seed=6",
      "+test=order +seed=7",
      "+test=full +seed=8",
      "+test=starve +seed=9",
      "+test=requeue +seed=10",
      "+test=genclear +seed=11",
      "+test=reset +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wdb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wdb_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
