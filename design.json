{
  "top": "pse_top",
  "files": [
    "rtl/pse_sram_256x64.sv",
    "rtl/pse_sram_256x128.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_clock_divider.sv",
    "rtl/pse_reset_sync.sv",
    "rtl/pse_round_robin.sv",
    "rtl/pse_page_bank.sv",
    "rtl/pse_fill_port.sv",
    "rtl/pse_bank_arbiter.sv",
    "rtl/pse_read_crossbar.sv",
    "rtl/pse_lp_walker.sv",
    "rtl/pse_cursor.sv",
    "rtl/pse_predicate.sv",
    "rtl/pse_result_packer.sv",
    "rtl/pse_lane_config.sv",
    "rtl/pse_lane.sv",
    "rtl/pse_ingest.sv",
    "rtl/pse_ingest_buffer.sv",
    "rtl/pse_distributor.sv",
    "rtl/pse_lane_station.sv",
    "rtl/pse_merge.sv",
    "rtl/pse_result_buffer.sv",
    "rtl/pse_regs.sv",
    "rtl/pse_config.sv",
    "rtl/pse_counters.sv",
    "rtl/pse_top.sv"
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
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "model/pse_model.sv",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=boundary +seed=3",
      "+test=replay +seed=4",
      "+test=commit +seed=5",
      "+test=reset +seed=6",
      "+test=framing +seed=7",
      "+test=random +seed=8 +verilator+rand+reset+2",
      "+test=random +seed=9 +verilator+rand+reset+2",
      "+test=protocol +seed=10",
      "+test=cursor_rate +seed=11",
      "+test=two_window +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pse_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "pse_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pse_top/setup.tcl",
    "sdc": [
      "constraints/pse_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
