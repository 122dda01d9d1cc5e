{
  "top": "ceq_top",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_sram_512x64.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_sync.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_pn_gen.sv",
    "rtl/ceq_capture.sv",
    "rtl/ceq_framebuf.sv",
    "rtl/ceq_corr_lane.sv",
    "rtl/ceq_correlator.sv",
    "rtl/ceq_decoupler.sv",
    "rtl/ceq_merge.sv",
    "rtl/ceq_canceller.sv",
    "rtl/ceq_equalizer.sv",
    "rtl/ceq_sched.sv",
    "rtl/ceq_regs.sv",
    "rtl/ceq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=kept_cap+rank_order +seed=2",
      "+test=holdoff_margin+merge_carry+lookup_lead +seed=3",
      "+test=holdoff_past+full_scale_gauss +seed=4",
      "+test=stalls+demapper_stalls+partner_echo +seed=5",
      "+test=reset_core+off_grid +seed=6",
      "+test=reset_apb +seed=7",
      "+test=collide+reset_sweep +seed=8",
      "+test=long_echo +seed=9",
      "+test=steady_echo +seed=10",
      "+test=sfi +seed=11",
      "+test=head_echo+full_scale+weak_echo +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of a Combined Interpolator and Decimator for an OFDM System Demonstrator"
    ]
  }
}
