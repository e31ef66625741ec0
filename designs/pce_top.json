{
  "top": "pce_top",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_check_enable.sv",
    "rtl/pce_sram_256x64.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_triple.sv",
    "rtl/pce_log_table.sv",
    "rtl/pce_block_table.sv",
    "rtl/pce_lane.sv",
    "rtl/pce_bank.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_input.sv",
    "rtl/pce_packet.sv",
    "rtl/pce_rowmap.sv",
    "rtl/pce_shifter.sv",
    "rtl/pce_station.sv",
    "rtl/pce_response.sv",
    "rtl/pce_output.sv",
    "rtl/pce_ts_station.sv",
    "rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_model.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=shifts",
      "+test=rows",
      "+test=cap",
      "+test=llr",
      "+test=window",
      "+test=registers",
      "+test=malformed",
      "+test=reset",
      "+test=noshift",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pce_model.sv",
  "macros": [
    "fakeram_256x64",
    "pce_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_top/config.mk",
    "sdc": [
      "constraints/pce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
