{
  "top": "pce_bank",
  "files": [
    "build/eco2/source/rtl/pce_pkg.sv",
    "build/eco2/source/rtl/pce_check_enable.sv",
    "build/eco2/source/rtl/pce_sram_256x64.sv",
    "build/eco2/source/rtl/pce_clock_gate.sv",
    "build/eco2/source/rtl/pce_triple.sv",
    "build/eco2/source/rtl/pce_log_table.sv",
    "build/eco2/source/rtl/pce_block_table.sv",
    "build/eco2/source/rtl/pce_lane.sv",
    "build/eco2/source/rtl/pce_bank.sv"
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
    "sync": true
  },
  "bench": {
    "top": "pce_tb",
    "files": [
      "build/eco2/source/rtl/pce_reset_sync.sv",
      "build/eco2/source/rtl/pce_input.sv",
      "build/eco2/source/rtl/pce_packet.sv",
      "build/eco2/source/rtl/pce_rowmap.sv",
      "build/eco2/source/rtl/pce_shifter.sv",
      "build/eco2/source/rtl/pce_station.sv",
      "build/eco2/source/rtl/pce_response.sv",
      "build/eco2/source/rtl/pce_output.sv",
      "build/eco2/source/rtl/pce_ts_station.sv",
      "build/eco2/source/rtl/pce_top.sv",
      "build/eco2/source/tb/pce_model.sv",
      "build/eco2/source/tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 16,
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=shifts,noshift,scan_traffic",
      "+test=rows",
      "+test=cap",
      "+test=llr,dither",
      "+test=window",
      "+test=registers",
      "+test=malformed",
      "+test=reset",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/source/tb/pce_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_bank_release/config.mk",
    "sdc": [
      "constraints/pce_bank_func.sdc"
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
