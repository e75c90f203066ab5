{
  "top": "kvs_bank",
  "files": [
    "rtl/kvs_pkg.sv",
    "rtl/kvs_clock_gate.sv",
    "rtl/kvs_sram.sv",
    "rtl/kvs_wbuf.sv",
    "rtl/kvs_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvs_bank_tb",
    "files": [
      "tb/kvs_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=pending_two",
      "+test=pending_three",
      "+test=pair_drain",
      "+test=full",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kvs_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade.mk",
    "sdc": [
      "constraints/kvs_bank_1150.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
