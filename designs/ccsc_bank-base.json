{
  "top": "ccsc_bank",
  "files": [
    "rtl/ccsc_bank.v",
    "rtl/ccsc_bank_disp.v",
    "rtl/ccsc_bank_lines.v",
    "rtl/ccsc_bank_miss.v",
    "rtl/ccsc_bank_rtt.v",
    "rtl/ccsc_bank_victim.v",
    "rtl/ccsc_flow_hash.v",
    "rtl/ccsc_flow_unhash.v",
    "rtl/ccsc_icg.v",
    "rtl/ccsc_sram_256x128.v",
    "rtl/ccsc_sram_64x28.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccsc_tb",
    "files": [
      "rtl/ccsc_afifo2_ctrl.v",
      "rtl/ccsc_afifo_ctrl.v",
      "rtl/ccsc_axi_mgr.v",
      "rtl/ccsc_cfg.v",
      "rtl/ccsc_counter32.v",
      "rtl/ccsc_disp_mux.v",
      "rtl/ccsc_flush_ctrl.v",
      "rtl/ccsc_ingress.v",
      "rtl/ccsc_inq.v",
      "rtl/ccsc_rate.v",
      "rtl/ccsc_reset_ctrl.v",
      "rtl/ccsc_ret.v",
      "rtl/ccsc_rf_64x64.v",
      "rtl/ccsc_rr4.v",
      "rtl/ccsc_sched.v",
      "rtl/ccsc_sched_encode16.v",
      "rtl/ccsc_sched_encode64.v",
      "rtl/ccsc_sched_encode8.v",
      "rtl/ccsc_sched_first64.v",
      "rtl/ccsc_sched_first8.v",
      "rtl/ccsc_sched_merge.v",
      "rtl/ccsc_sched_payload.v",
      "rtl/ccsc_sched_pick8.v",
      "rtl/ccsc_sync2.v",
      "rtl/ccsc_top.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/ccsc_tb_pkg.sv",
      "tb/ccsc_axi_mem.sv",
      "tb/ccsc_engine_model.sv",
      "tb/ccsc_ref_model.sv",
      "tb/ccsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=miss",
      "+test=pinned",
      "+test=table_full",
      "+test=config",
      "+test=axi_error",
      "+test=ret_error",
      "+test=reset",
      "+test=cold",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "defines": [
      "CCSC_REV_FINAL=0"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ccsc_ref_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ccsc_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
