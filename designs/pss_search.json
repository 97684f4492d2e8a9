{
  "top": "pss_search",
  "files": [
    "rtl/sync_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/rotator.sv",
    "rtl/pss_ref_table.sv",
    "rtl/pss_ref.sv",
    "rtl/corr_lanes.sv",
    "rtl/energy_comb.sv",
    "rtl/peak_top4.sv",
    "rtl/peak_port.sv",
    "rtl/pss_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sync_top_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/ingest_parser.sv",
      "rtl/ingest_agc.sv",
      "rtl/ingest_requant.sv",
      "rtl/cfg_regs.sv",
      "rtl/sram_256x64.sv",
      "rtl/hfb_ctrl.sv",
      "rtl/bc_spine.sv",
      "rtl/sched_ephem.sv",
      "rtl/sched_hyp.sv",
      "rtl/sram_256x48.sv",
      "rtl/trk_cand.sv",
      "rtl/trk_sss.sv",
      "rtl/trk_loop.sv",
      "rtl/rpt_mux.sv",
      "rtl/sync_top.sv",
      "tb/sync_ref_pkg.sv",
      "tb/sync_table_pkg.sv",
      "tb/sync_model_pkg.sv",
      "tb/sync_stim_pkg.sv",
      "tb/fe_driver.sv",
      "tb/rpt_sink.sv",
      "tb/sync_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/doppler_fe.hex",
      "tests/cases/doppler_params.hex",
      "tests/cases/doppler_peaks.hex",
      "tests/cases/frame_slip_fe.hex",
      "tests/cases/frame_slip_params.hex",
      "tests/cases/frame_slip_peaks.hex",
      "tests/cases/frame_slip_readbacks.hex",
      "tests/cases/framing_fe.hex",
      "tests/cases/framing_params.hex",
      "tests/cases/framing_readbacks.hex",
      "tests/cases/gain_step_fe.hex",
      "tests/cases/gain_step_params.hex",
      "tests/cases/gain_step_peaks.hex",
      "tests/cases/window_edge_fe.hex",
      "tests/cases/window_edge_params.hex",
      "tests/cases/window_edge_peaks.hex",
      "tests/cases/workload_fe.hex",
      "tests/cases/workload_params.hex",
      "tests/cases/workload_peaks.hex",
      "tests/cases/wrap_fe.hex",
      "tests/cases/wrap_params.hex",
      "tests/cases/wrap_peaks.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=window_edge",
      "+test=report_stall",
      "+test=framing",
      "+test=config_timing",
      "+test=reset",
      "+test=acquire",
      "+test=table",
      "+test=random",
      "+test=slip",
      "+test=wrap",
      "+test=confirm"
    ],
    "seconds": 36,
    "timescale": "1ns/1ps",
    "instance": "dut.u_search0"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pss_search/config.mk",
    "sdc": [
      "constraints/pss_search.sdc"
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
