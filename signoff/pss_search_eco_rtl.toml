include = "signoff/pss_search.limits.toml"
design = "designs/pss_search_eco.json"

# function checks of the patched partition RTL; the layout groups belong to the ECO flow's own configuration

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[extra_bench]]
top = "sync_top_tb"
files = [
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ingest_parser.sv",
    "build/eco/src/rtl/ingest_agc.sv",
    "build/eco/src/rtl/ingest_requant.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/hfb_ctrl.sv",
    "build/eco/src/rtl/bc_spine.sv",
    "build/eco/src/rtl/sched_ephem.sv",
    "build/eco/src/rtl/sched_hyp.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/trk_cand.sv",
    "build/eco/src/rtl/trk_sss.sv",
    "build/eco/src/rtl/trk_loop.sv",
    "build/eco/src/rtl/rpt_mux.sv",
    "build/eco/src/rtl/sync_top.sv",
    "build/eco/src/tb/sync_ref_pkg.sv",
    "build/eco/src/tb/sync_table_pkg.sv",
    "build/eco/src/tb/sync_model_pkg.sv",
    "build/eco/src/tb/sync_stim_pkg.sv",
    "build/eco/src/tb/fe_driver.sv",
    "build/eco/src/tb/rpt_sink.sv",
    "build/eco/src/tb/sync_top_tb.sv",
]
inc = ["build/eco/src/tb"]
plusargs = ["+test=strong_cell +case_root=build/eco/src"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for a scan flop and stitched into four chains after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the scan interface that both levels declare; the partition has no reset synchronizer for it to bypass"
