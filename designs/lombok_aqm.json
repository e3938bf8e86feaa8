{
  "top": "lombok_aqm",
  "files": [
    "rtl/aqm_pkg.sv",
    "rtl/aqm_clock_gate.sv",
    "rtl/aqm_sync.sv",
    "rtl/aqm_reset_sync.sv",
    "rtl/aqm_sram_64x256.sv",
    "rtl/aqm_decision_lfsr.sv",
    "rtl/aqm_decision_fifo.sv",
    "rtl/aqm_decision_probability.sv",
    "rtl/aqm_decision_control.sv",
    "rtl/aqm_decision_lane.sv",
    "rtl/aqm_decision.sv",
    "rtl/aqm_sram_128x64.sv",
    "rtl/aqm_bank_queue.sv",
    "rtl/aqm_bank_issue.sv",
    "rtl/aqm_bank_event_modify.sv",
    "rtl/aqm_bank_maint_modify.sv",
    "rtl/aqm_bank_sweep.sv",
    "rtl/aqm_bank_divider.sv",
    "rtl/aqm_bank.sv",
    "rtl/aqm_top_reset.sv",
    "rtl/aqm_top_skid.sv",
    "rtl/aqm_top_ingress.sv",
    "rtl/aqm_top_inflight.sv",
    "rtl/aqm_top_event_bus.sv",
    "rtl/aqm_top_spine.sv",
    "rtl/aqm_top_return_queue.sv",
    "rtl/aqm_top_return.sv",
    "rtl/aqm_apb_pclk.sv",
    "rtl/aqm_apb_core.sv",
    "rtl/aqm_regs.sv",
    "rtl/lombok_aqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "lombok_aqm_tb",
    "files": [
      "tb/aqm_tb_pkg.sv",
      "tb/lombok_aqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lfsr",
      "+test=overflow",
      "+test=order",
      "+test=macro",
      "+test=rate",
      "+test=congest",
      "+test=reset",
      "+test=apb",
      "+test=queues",
      "+test=certain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aqm_model.py",
  "macros": [
    "aqm_bank",
    "aqm_decision",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lombok_aqm/config.mk",
    "sdc": [
      "constraints/lombok_aqm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
