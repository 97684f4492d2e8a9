include = "signoff/sync_top.limits.toml"
design = "designs/sync_top_$rtl.json"

# eco: the top with the patched partition RTL and the frozen bench runs; eco_strong: the same RTL under the
# strong-cell run; eco_frozen: the frozen RTL, copied to build/eco/frozen, under the strong-cell run
[vars]
rtl = "eco"
partition = "build/pss_search/results/ihp-sg13g2/pss_search/base"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "pss_search"
lef = "$partition/pss_search.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/pss_search_slow.lib", typical = "$partition/pss_search_typ.lib", fast = "$partition/pss_search_fast.lib" }

# The design's bench holds its twelve runs, so the strong-cell run counts for coverage and mutants from here.
[[extra_bench]]
top = "sync_top_tb"
files = [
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
reason = "the flow swaps every top flop for a scan flop and stitches the top chains and the partitions' chains to the scan ports"
