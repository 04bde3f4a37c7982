{
  "top": "prc_slice",
  "files": [
    "rtl/prc_clock_gate.sv",
    "rtl/prc_sram_256x96.sv",
    "rtl/prc_cmac.sv",
    "rtl/prc_coef_store.sv",
    "rtl/prc_gram_out.sv",
    "rtl/prc_weight_form.sv",
    "rtl/prc_out_stage.sv",
    "rtl/prc_slice_ctrl.sv",
    "rtl/prc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prc_tb",
    "files": [
      "rtl/prc_ingress.sv",
      "rtl/prc_scheduler.sv",
      "rtl/prc_bcast_stage.sv",
      "rtl/prc_gram_reg.sv",
      "rtl/prc_gram_add.sv",
      "rtl/prc_recip.sv",
      "rtl/prc_inverse.sv",
      "rtl/prc_top.sv",
      "tb/prc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=slot_rules",
      "+test=timing_r2",
      "+test=header_phase",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=idle_latency",
      "+test=truncated_srs",
      "+test=reset_inverse"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/prc_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prc_slice.cfg",
    "sdc": [
      "constraints/prc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
