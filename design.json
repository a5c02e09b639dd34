{
  "top": "teulon_urpf",
  "files": [
    "rtl/teulon_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/node_decoder.sv",
    "rtl/node_bank.sv",
    "rtl/req_xbar.sv",
    "rtl/rsp_xbar.sv",
    "rtl/trie_walker.sv",
    "rtl/walk_slot.sv",
    "rtl/req_intake.sv",
    "rtl/result_fetch.sv",
    "rtl/verdict.sv",
    "rtl/upd_port.sv",
    "rtl/apb_regs.sv",
    "rtl/core_regs.sv",
    "rtl/teulon_urpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "tb_teulon_urpf",
    "files": [
      "tb/tb_teulon_urpf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed+credits",
      "+test=rewrite+fence",
      "+test=core_reset",
      "+test=core_reset +seed=2 +pclk_offset_ns=3.71",
      "+test=apb_reset",
      "+test=apb_reset +seed=3 +pclk_offset_ns=6.93",
      "+test=apb",
      "+test=scan_reset",
      "+test=result_reset",
      "+test=apb_read_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teulon_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ipv4_cycles_per_pair_at_12_slots",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
