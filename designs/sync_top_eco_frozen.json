{
  "top": "sync_top",
  "files": [
    "build/eco/frozen/rtl/sync_pkg.sv",
    "build/eco/frozen/rtl/clock_gate.sv",
    "build/eco/frozen/rtl/rotator.sv",
    "build/eco/frozen/rtl/pss_ref_table.sv",
    "build/eco/frozen/rtl/pss_ref.sv",
    "build/eco/frozen/rtl/corr_lanes.sv",
    "build/eco/frozen/rtl/energy_comb.sv",
    "build/eco/frozen/rtl/peak_top4.sv",
    "build/eco/frozen/rtl/peak_port.sv",
    "build/eco/frozen/rtl/pss_search.sv",
    "build/eco/frozen/rtl/reset_sync.sv",
    "build/eco/frozen/rtl/ingest_parser.sv",
    "build/eco/frozen/rtl/ingest_agc.sv",
    "build/eco/frozen/rtl/ingest_requant.sv",
    "build/eco/frozen/rtl/cfg_regs.sv",
    "build/eco/frozen/rtl/sram_256x64.sv",
    "build/eco/frozen/rtl/hfb_ctrl.sv",
    "build/eco/frozen/rtl/bc_spine.sv",
    "build/eco/frozen/rtl/sched_ephem.sv",
    "build/eco/frozen/rtl/sched_hyp.sv",
    "build/eco/frozen/rtl/sram_256x48.sv",
    "build/eco/frozen/rtl/trk_cand.sv",
    "build/eco/frozen/rtl/trk_sss.sv",
    "build/eco/frozen/rtl/trk_loop.sv",
    "build/eco/frozen/rtl/rpt_mux.sv",
    "build/eco/frozen/rtl/sync_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "sync_top_tb",
    "files": [
      "build/eco/src/tb/sync_ref_pkg.sv",
      "build/eco/src/tb/sync_table_pkg.sv",
      "build/eco/src/tb/sync_model_pkg.sv",
      "build/eco/src/tb/sync_stim_pkg.sv",
      "build/eco/src/tb/fe_driver.sv",
      "build/eco/src/tb/rpt_sink.sv",
      "build/eco/src/tb/sync_top_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases/strong_cell_fe.hex",
      "build/eco/src/tests/cases/strong_cell_params.hex",
      "build/eco/src/tests/cases/strong_cell_peaks.hex"
    ],
    "plusargs": [
      "+test=strong_cell +case_root=build/eco/src"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "pss_search"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sync_top/config.mk",
    "sdc": [
      "constraints/sync_top.sdc"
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
