{
  "top": "astilbe_tical",
  "files": [
    "rtl/tical_pkg.sv",
    "rtl/astilbe_tical.sv",
    "rtl/axi_cfg.sv",
    "rtl/axi_regs.sv",
    "rtl/cap_buffer.sv",
    "rtl/cap_field.sv",
    "rtl/capture.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/clk_test_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_bank.sv",
    "rtl/coef_post.sv",
    "rtl/corr_lane.sv",
    "rtl/est_bridge.sv",
    "rtl/farrow_lane.sv",
    "rtl/fec_pass.sv",
    "rtl/horner_step.sv",
    "rtl/occ.sv",
    "rtl/pulse_table.sv",
    "rtl/ref_gen.sv",
    "rtl/ref_sum.sv",
    "rtl/reset_sync.sv",
    "rtl/rls_est.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_mac.sv",
    "rtl/rls_recip.sv",
    "rtl/rls_state.sv",
    "rtl/rls_writeback.sv",
    "rtl/smp_input.sv",
    "rtl/smp_output.sv",
    "rtl/sym_store.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_est",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fec",
      "period_ns": 1.11111,
      "target_ns": 1.11111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_est_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "astilbe_tical_tb",
    "files": [
      "tb/tical_tb_pkg.sv",
      "tb/astilbe_tical_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sample_path,clear_post",
      "+test=phases",
      "+test=timing_phase,timing_rate",
      "+test=carrier_phase",
      "+test=interlock,field_rewrite,repeat_lowered",
      "+test=reset_smp",
      "+test=reset_est,clear_latency",
      "+test=reset_cfg,reset_all,coef_reset",
      "+test=tables",
      "+test=axi",
      "+test=scan_capture,upper_fields,forget_hold,growth_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tical_model",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
