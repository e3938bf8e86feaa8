{
  "top": "aqm_decision",
  "files": [
    "build/eco/src/rtl/aqm_pkg.sv",
    "build/eco/src/rtl/aqm_clock_gate.sv",
    "build/eco/src/rtl/aqm_sram_64x256.sv",
    "build/eco/src/rtl/aqm_decision_lfsr.sv",
    "build/eco/src/rtl/aqm_decision_fifo.sv",
    "build/eco/src/rtl/aqm_decision_probability.sv",
    "build/eco/src/rtl/aqm_decision_control.sv",
    "build/eco/src/rtl/aqm_decision_lane.sv",
    "build/eco/src/rtl/aqm_decision.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lombok_aqm_tb",
    "files": [
      "build/eco/src/rtl/aqm_sync.sv",
      "build/eco/src/rtl/aqm_reset_sync.sv",
      "build/eco/src/rtl/aqm_sram_128x64.sv",
      "build/eco/src/rtl/aqm_bank_queue.sv",
      "build/eco/src/rtl/aqm_bank_issue.sv",
      "build/eco/src/rtl/aqm_bank_event_modify.sv",
      "build/eco/src/rtl/aqm_bank_maint_modify.sv",
      "build/eco/src/rtl/aqm_bank_sweep.sv",
      "build/eco/src/rtl/aqm_bank_divider.sv",
      "build/eco/src/rtl/aqm_bank.sv",
      "build/eco/src/rtl/aqm_top_reset.sv",
      "build/eco/src/rtl/aqm_top_skid.sv",
      "build/eco/src/rtl/aqm_top_ingress.sv",
      "build/eco/src/rtl/aqm_top_inflight.sv",
      "build/eco/src/rtl/aqm_top_event_bus.sv",
      "build/eco/src/rtl/aqm_top_spine.sv",
      "build/eco/src/rtl/aqm_top_return_queue.sv",
      "build/eco/src/rtl/aqm_top_return.sv",
      "build/eco/src/rtl/aqm_apb_pclk.sv",
      "build/eco/src/rtl/aqm_apb_core.sv",
      "build/eco/src/rtl/aqm_regs.sv",
      "build/eco/src/rtl/lombok_aqm.sv",
      "build/eco/src/tb/aqm_tb_pkg.sv",
      "build/eco/src/tb/lombok_aqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
    ],
    "instance": "dut.u_decision"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/aqm_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aqm_decision/config.mk",
    "sdc": [
      "constraints/aqm_decision.func.sdc"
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
