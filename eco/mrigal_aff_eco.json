{
  "top": "mrigal_aff",
  "files": [
    "build/eco/src/rtl/lib/aff_sync2.sv",
    "build/eco/src/rtl/lib/aff_reset_sync.sv",
    "build/eco/src/rtl/lib/aff_clock_gate.sv",
    "build/eco/src/rtl/lib/aff_sram_bank.sv",
    "build/eco/src/rtl/aff_port_control.sv",
    "build/eco/src/rtl/aff_port_write.sv",
    "build/eco/src/rtl/aff_port_read.sv",
    "build/eco/src/rtl/aff_port_launch.sv",
    "build/eco/src/rtl/aff_port_credit.sv",
    "build/eco/src/rtl/aff_port.sv",
    "build/eco/src/rtl/aff_rel_notice.sv",
    "build/eco/src/rtl/aff_rel_scoreboard.sv",
    "build/eco/src/rtl/aff_rel_pick.sv",
    "build/eco/src/rtl/aff_rel_sched.sv",
    "build/eco/src/rtl/aff_rel_xbar.sv",
    "build/eco/src/rtl/aff_rel_queue.sv",
    "build/eco/src/rtl/aff_release.sv",
    "build/eco/src/rtl/aff_top_reset.sv",
    "build/eco/src/rtl/aff_top_apb.sv",
    "build/eco/src/rtl/aff_top_control.sv",
    "build/eco/src/rtl/aff_top_station.sv",
    "build/eco/src/rtl/aff_top_credit.sv",
    "build/eco/src/rtl/mrigal_aff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
    "top": "aff_tb",
    "files": [
      "build/eco/src/model/aff_ref_model.sv",
      "build/eco/src/tb/aff_tb_link.sv",
      "build/eco/src/tb/aff_tb_sink.sv",
      "build/eco/src/tb/aff_tb_apb.sv",
      "build/eco/src/tb/aff_tb_checker.sv",
      "build/eco/src/tb/aff_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=streams +window=16 +seed=3",
      "+test=streams +window=24 +seed=4",
      "+test=streams +window=32 +seed=5",
      "+test=stalls +seed=6",
      "+test=resets +seed=7",
      "+test=random_start +seed=8",
      "+test=control +seed=9",
      "+test=review +seed=10",
      "+test=errors +seed=11",
      "+test=shuffle +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/aff_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "aff_port",
    "aff_release"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mrigal_aff.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
