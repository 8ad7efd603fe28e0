{
  "top": "pse_top",
  "files": [
    "build/eco/rtl/pse_sram_256x64.sv",
    "build/eco/rtl/pse_sram_256x128.sv",
    "build/eco/rtl/pse_clock_gate.sv",
    "build/eco/rtl/pse_clock_divider.sv",
    "build/eco/rtl/pse_reset_sync.sv",
    "build/eco/rtl/pse_round_robin.sv",
    "build/eco/rtl/pse_page_bank.sv",
    "build/eco/rtl/pse_fill_port.sv",
    "build/eco/rtl/pse_bank_arbiter.sv",
    "build/eco/rtl/pse_read_crossbar.sv",
    "build/eco/rtl/pse_lp_walker.sv",
    "build/eco/rtl/pse_cursor.sv",
    "build/eco/rtl/pse_predicate.sv",
    "build/eco/rtl/pse_result_packer.sv",
    "build/eco/rtl/pse_lane_config.sv",
    "build/eco/rtl/pse_lane.sv",
    "build/eco/rtl/pse_ingest.sv",
    "build/eco/rtl/pse_ingest_buffer.sv",
    "build/eco/rtl/pse_distributor.sv",
    "build/eco/rtl/pse_lane_station.sv",
    "build/eco/rtl/pse_merge.sv",
    "build/eco/rtl/pse_result_buffer.sv",
    "build/eco/rtl/pse_regs.sv",
    "build/eco/rtl/pse_config.sv",
    "build/eco/rtl/pse_counters.sv",
    "build/eco/rtl/pse_top.sv"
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
      "build/eco/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco/tb/models/fakeram_256x64.sv",
      "build/eco/tb/models/fakeram_256x128.sv",
      "build/eco/model/pse_model.sv",
      "build/eco/tb/pse_tb.sv"
    ],
    "inc": [
      "build/eco"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2 +result_drain",
      "+test=boundary +seed=3",
      "+test=replay +seed=4 +revision2",
      "+test=commit +seed=5",
      "+test=reset +seed=6 +axi_dropped",
      "+test=framing +seed=7 +commit_close",
      "+test=random +seed=8 +verilator+rand+reset+2",
      "+test=random +seed=9 +verilator+rand+reset+2",
      "+test=protocol +seed=10",
      "+test=cursor_rate +seed=11",
      "+test=two_window +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/model/pse_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco/tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "build/eco/tb/models/fakeram_256x128.sv"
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
