include = "signoff/sync_top.limits.toml"
design = "designs/sync_top.json"
patience = 4

[vars]
work = "build/sync_top"
# the variant that holds the top's final database, the same as SYNC_TOP_FINAL_VARIANT in mk/sync_top.mk
variant = "eco2"
partition = "build/pss_search/results/ihp-sg13g2/pss_search/base"

[[mode]]
name = "func"
sdc = ["constraints/sync_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sync_top.sdc"]

# The kit's extra rule sets took over three hours on the top's GDS and had not finished in run T8 (four of
# six parts reported no marker). A release of over 10,000 cells leaves them out; so do the top's runs.
[decks]
extra_rules = false

[files]
synth = "$work/results/ihp-sg13g2/sync_top/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/sync_top/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/sync_top/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "pss_search"
lef = "$partition/pss_search.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/pss_search_slow.lib", typical = "$partition/pss_search_typ.lib", fast = "$partition/pss_search_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer in reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the synchronizer is bypassed and the tester drives rst_n as a plain input"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every top flop for a scan flop and stitches the top chains and the partitions' chains to the scan ports"
