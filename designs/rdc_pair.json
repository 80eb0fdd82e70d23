{
  "top": "rdc_pair",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_detector_pkg.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_bist_pattern.sv",
    "rtl/rdc_bist_compare.sv",
    "rtl/rdc_sram_sp256x64.sv",
    "rtl/rdc_sram_sp64x64.sv",
    "rtl/rdc_settings.sv",
    "rtl/rdc_interp.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_gain_slicer.sv",
    "rtl/rdc_timing_loop.sv",
    "rtl/rdc_frontend_scale.sv",
    "rtl/rdc_frontend.sv",
    "rtl/rdc_branch_metric.sv",
    "rtl/rdc_acs.sv",
    "rtl/rdc_survivor.sv",
    "rtl/rdc_tap_update.sv",
    "rtl/rdc_predictor.sv",
    "rtl/rdc_detector.sv",
    "rtl/rdc_track.sv",
    "rtl/rdc_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "annecy_rdc_tb",
    "files": [
      "rtl/rdc_sync.sv",
      "rtl/rdc_clock_mux.sv",
      "rtl/rdc_clock_root.sv",
      "rtl/rdc_handshake_src.sv",
      "rtl/rdc_handshake_dst.sv",
      "rtl/rdc_regfile.sv",
      "rtl/rdc_cfg_cdc.sv",
      "rtl/rdc_mem_bridge.sv",
      "rtl/rdc_bist_ctrl.sv",
      "rtl/rdc_sram_tp256x32.sv",
      "rtl/rdc_sync_detect.sv",
      "rtl/rdc_deskew.sv",
      "rtl/rdc_aligner.sv",
      "rtl/rdc_axis_out.sv",
      "rtl/rdc_stream.sv",
      "rtl/annecy_rdc.sv",
      "tb/annecy_rdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=settings +seed=7",
      "+test=bist",
      "+test=valid",
      "+test=flutter",
      "+test=deskew",
      "+test=jump +jump_case=long_runs",
      "+test=jump +jump_case=acquire",
      "+test=jump +jump_case=impulses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdc_pair/config.mk",
    "sdc": [
      "flow/constraints/rdc_pair.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
