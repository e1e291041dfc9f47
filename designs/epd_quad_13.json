{
  "top": "epd_quad",
  "files": [
    "build/flow/esraj_epd_eco12/src/rtl/epd_pkg.sv",
    "build/flow/esraj_epd_eco12/src/rtl/epd_clock_gate.sv",
    "build/flow/esraj_epd_eco12/src/rtl/epd_tap_mem.sv",
    "build/flow/esraj_epd_eco12/src/rtl/epd_tap_port.sv",
    "build/flow/esraj_epd_eco12/src/rtl/epd_lane.sv",
    "build/flow/esraj_epd_eco12/src/rtl/epd_quad.sv"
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
      "build/flow/esraj_epd_eco12/src/rtl/epd_sync.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_reset_sync.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_clock_mux.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_crg.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_pattern_stage.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_output_stage.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_capture_fifo.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_record_mem.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_record_ctrl.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_lms.sv",
      "build/flow/esraj_epd_eco12/src/rtl/epd_regs.sv",
      "build/flow/esraj_epd_eco12/src/rtl/esraj_epd.sv",
      "build/flow/esraj_epd_eco12/src/tb/epd_tb_pkg.sv",
      "build/flow/esraj_epd_eco12/src/tb/esraj_epd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases-1.2"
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
