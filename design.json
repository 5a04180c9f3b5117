{
  "top": "rob_top",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_cpl.sv",
    "rtl/rob_csr.sv",
    "rtl/rob_in.sv",
    "rtl/rob_parse.sv",
    "rtl/rob_plc.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_rf128x64.sv",
    "rtl/rob_rf64x64.sv",
    "rtl/rob_sack.sv",
    "rtl/rob_sack_queue.sv",
    "rtl/rob_sack_rank.sv",
    "rtl/rob_skid.sv",
    "rtl/rob_stat.sv",
    "rtl/rob_top.sv",
    "rtl/rob_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_ref.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=window",
      "+test=registers",
      "+test=resets",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/rob.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
