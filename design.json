{
  "top": "yamuna_txll",
  "files": [
    "rtl/txll_pkg.sv",
    "rtl/txll_sync.sv",
    "rtl/txll_reset_sync.sv",
    "rtl/txll_clock_gate.sv",
    "rtl/txll_lane_clock.sv",
    "rtl/txll_sram_2p.sv",
    "rtl/txll_crc.sv",
    "rtl/txll_lane_tx.sv",
    "rtl/txll_apb_regs.sv",
    "rtl/txll_ingress.sv",
    "rtl/txll_hdr_queue.sv",
    "rtl/txll_data_buffer.sv",
    "rtl/txll_stage.sv",
    "rtl/txll_scheduler.sv",
    "rtl/txll_packer.sv",
    "rtl/txll_credit.sv",
    "rtl/yamuna_txll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "yamuna_txll_tb",
    "files": [
      "build/bench/tb/txll_tb_pkg.sv",
      "build/bench/tb/yamuna_txll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drs_stream",
      "+test=latency",
      "+test=random,random,random +seed=1",
      "+test=random,random,random +seed=2",
      "+test=late_drs",
      "+test=core_reset,stall_resets",
      "+test=apb_reset,stall_rule",
      "+test=apb",
      "+test=starve",
      "+test=idle_credit,model_cases",
      "+test=count_hold,count_hold_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txll_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
