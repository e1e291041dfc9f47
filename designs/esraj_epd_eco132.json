{
  "top": "esraj_epd",
  "files": [
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_pkg.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_sync.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_reset_sync.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_clock_mux.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_clock_gate.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_crg.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_tap_mem.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_tap_port.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_lane.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_quad.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_pattern_stage.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_output_stage.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_capture_fifo.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_record_mem.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_record_ctrl.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_lms.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/epd_regs.sv",
    "build/release-1.3/flow/esraj_epd_eco132/src/rtl/esraj_epd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "mclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "sclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_vclk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_aclk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mclk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esraj_epd_tb",
    "files": [
      "build/release-1.3/flow/esraj_epd_eco132/src/tb/epd_tb_pkg.sv",
      "build/release-1.3/flow/esraj_epd_eco132/src/tb/esraj_epd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases-1.2",
      "eco/cases-1.3.1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes +then=band_strobes",
      "+test=lms_basic +then=band_errors",
      "+test=lms_zero_mean +then=id",
      "+test=lms_clamp +then=band_clamp",
      "+test=collisions",
      "+test=enables +then=band_switch",
      "+test=reset_vclk",
      "+test=reset_aclk +then=band_resets",
      "+test=reset_mclk +first=reset_edges +then=band_reset_write",
      "+test=joint_reset",
      "+test=rules_fifo +then=register_map"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/epd_model.py",
  "macros": [
    "epd_quad",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/esraj_epd/config.mk",
    "sdc": [
      "constraints/esraj_epd/flow.sdc"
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
