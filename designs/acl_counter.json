{
  "top": "acl_counter",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/cfg_rx.sv",
    "rtl/cfg_tx.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/counter_*.sv",
    "rtl/acl_counter.sv"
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
    "sync": true
  },
  "bench": {
    "top": "manas_acl_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeram7_64x256.sv",
      "rtl/sync_ff.sv",
      "rtl/sram_64x256.sv",
      "rtl/sram_256x64.sv",
      "rtl/match_*.sv",
      "rtl/acl_match.sv",
      "rtl/top_*.sv",
      "rtl/manas_acl.sv",
      "tb/acl_model.sv",
      "tb/ring_neighbour.sv",
      "tb/manas_acl_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_counter",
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
  "model": "tb/acl_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/acl_counter.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
