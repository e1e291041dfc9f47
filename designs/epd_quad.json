{
  "top": "epd_quad",
  "files": [
    "rtl/epd_pkg.sv",
    "rtl/epd_clock_gate.sv",
    "rtl/epd_tap_mem.sv",
    "rtl/epd_tap_port.sv",
    "rtl/epd_lane.sv",
    "rtl/epd_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "srst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esraj_epd_tb",
    "instance": "dut.u_quad0",
    "files": [
      "rtl/epd_sync.sv",
      "rtl/epd_reset_sync.sv",
      "rtl/epd_clock_mux.sv",
      "rtl/epd_crg.sv",
      "rtl/epd_pattern_stage.sv",
      "rtl/epd_output_stage.sv",
      "rtl/epd_capture_fifo.sv",
      "rtl/epd_record_mem.sv",
      "rtl/epd_record_ctrl.sv",
      "rtl/epd_lms.sv",
      "rtl/epd_regs.sv",
      "rtl/esraj_epd.sv",
      "tb/epd_tb_pkg.sv",
      "tb/esraj_epd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=lms_basic",
      "+test=lms_zero_mean",
      "+test=lms_clamp",
      "+test=collisions",
      "+test=enables",
      "+test=reset_vclk",
      "+test=reset_aclk",
      "+test=reset_mclk",
      "+test=joint_reset",
      "+test=rules_fifo"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/epd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/epd_quad/config.mk",
    "sdc": [
      "constraints/epd_quad/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
