{
  "top": "manas_acl",
  "files": [
    "build/eco/src/rtl/acl_pkg.sv",
    "build/eco/src/rtl/cfg_rx.sv",
    "build/eco/src/rtl/cfg_tx.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_ff.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_2p_128x64.sv",
    "build/eco/src/rtl/match_*.sv",
    "build/eco/src/rtl/acl_match.sv",
    "build/eco/src/rtl/counter_*.sv",
    "build/eco/src/rtl/acl_counter.sv",
    "build/eco/src/rtl/top_*.sv",
    "build/eco/src/rtl/manas_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "manas_acl_tb",
    "files": [
      "build/eco/src/tb/acl_model.sv",
      "build/eco/src/tb/ring_neighbour.sv",
      "build/eco/src/tb/manas_acl_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=same_index",
      "+test=same_rule",
      "+test=bank_stall",
      "+test=install",
      "+test=read_race",
      "+test=burst",
      "+test=flags",
      "+test=idle_windows",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_chain"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/acl_model.sv",
  "macros": [
    "acl_match",
    "acl_counter",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/manas_acl.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
