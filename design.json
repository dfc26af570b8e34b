{
  "top": "tdi_lock",
  "files": [
    "rtl/tdi_pkg.sv",
    "rtl/tdi_clock_gate.sv",
    "rtl/tdi_config.sv",
    "rtl/tdi_credit.sv",
    "rtl/tdi_decision.sv",
    "rtl/tdi_drain.sv",
    "rtl/tdi_egress.sv",
    "rtl/tdi_ingress.sv",
    "rtl/tdi_lock.sv",
    "rtl/tdi_lookup.sv",
    "rtl/tdi_range.sv",
    "rtl/tdi_range_slot.sv",
    "rtl/tdi_reset.sv",
    "rtl/tdi_reset_sync.sv",
    "rtl/tdi_sram_128x64.sv",
    "rtl/tdi_sram_256x32.sv",
    "rtl/tdi_sram_256x64.sv",
    "rtl/tdi_stash.sv",
    "rtl/tdi_station.sv",
    "rtl/tdi_status_queue.sv",
    "rtl/tdi_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tdi_lock_tb",
    "files": [
      "tb/tdi_lock_model_pkg.sv",
      "tb/tdi_lock_pins.sv",
      "tb/tdi_lock_bench_pkg.sv",
      "tb/tdi_lock_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lookup_full_table.hex",
      "tests/cases/lookup_consecutive_table.hex",
      "tests/cases/lookup_range_table.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup+consecutive_pairs+range_pairs",
      "+test=rules",
      "+test=drain",
      "+test=status+steady_rejections+stale_retires",
      "+test=credits",
      "+test=clear",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep",
      "+test=random +seed=3 +spread=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
