{
  "top": "kvs",
  "files": [
    "rtl/kvs_pkg.sv",
    "rtl/kvs_sync.sv",
    "rtl/kvs_reset_sync.sv",
    "rtl/kvs_clock_gate.sv",
    "rtl/kvs_sram.sv",
    "rtl/kvs_wbuf.sv",
    "rtl/kvs_bank.sv",
    "rtl/kvs_wr_ingress.sv",
    "rtl/kvs_page_table.sv",
    "rtl/kvs_free_list.sv",
    "rtl/kvs_seq_state.sv",
    "rtl/kvs_wr_issue.sv",
    "rtl/kvs_read_seq.sv",
    "rtl/kvs_return_mux.sv",
    "rtl/kvs_apb_regs.sv",
    "rtl/kvs_apb_bridge.sv",
    "rtl/kvs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "kvs_tb",
    "files": [
      "model/kvs_ref.sv",
      "tb/kvs_tb_if.sv",
      "tb/kvs_bench.sv",
      "tb/kvs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,startup_credits",
      "+test=page_cross",
      "+test=ordering",
      "+test=errors",
      "+test=release,release_done",
      "+test=apb_power_up,apb,apb_reset_held",
      "+test=resets,release_done_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=findings",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kvs_ref.sv",
  "macros": [
    "kvs_bank",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kvs.func.sdc"
    ]
  },
  "goal": {
    "figure": "read_beats_per_1024",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
