{
  "top": "annecy_rdc",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_detector_pkg.sv",
    "rtl/annecy_rdc.sv",
    "rtl/rdc_acs.sv",
    "rtl/rdc_aligner.sv",
    "rtl/rdc_axis_out.sv",
    "rtl/rdc_bist_compare.sv",
    "rtl/rdc_bist_ctrl.sv",
    "rtl/rdc_bist_pattern.sv",
    "rtl/rdc_branch_metric.sv",
    "rtl/rdc_cfg_cdc.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_clock_mux.sv",
    "rtl/rdc_clock_root.sv",
    "rtl/rdc_deskew.sv",
    "rtl/rdc_detector.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_frontend.sv",
    "rtl/rdc_frontend_scale.sv",
    "rtl/rdc_gain_slicer.sv",
    "rtl/rdc_handshake_dst.sv",
    "rtl/rdc_handshake_src.sv",
    "rtl/rdc_interp.sv",
    "rtl/rdc_mem_bridge.sv",
    "rtl/rdc_pair.sv",
    "rtl/rdc_predictor.sv",
    "rtl/rdc_regfile.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_settings.sv",
    "rtl/rdc_sram_sp256x64.sv",
    "rtl/rdc_sram_sp64x64.sv",
    "rtl/rdc_sram_tp256x32.sv",
    "rtl/rdc_stream.sv",
    "rtl/rdc_survivor.sv",
    "rtl/rdc_sync.sv",
    "rtl/rdc_sync_detect.sv",
    "rtl/rdc_tap_update.sv",
    "rtl/rdc_timing_loop.sv",
    "rtl/rdc_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_reg",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "annecy_rdc_tb",
    "files": [
      "tb/annecy_rdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=stalls +seed=20",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +seed=42 +verilator+rand+reset+2 +verilator+seed+42",
      "+test=settings +seed=7",
      "+test=bist",
      "+test=deskew",
      "+test=valid",
      "+test=flutter",
      "+test=jump",
      "+test=jump +jump_case=impulses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rdc_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/annecy_rdc/config.mk",
    "sdc": [
      "flow/constraints/annecy_rdc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
