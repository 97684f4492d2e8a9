include = "signoff/pss_search.limits.toml"
design = "designs/pss_search_eco.json"

[vars]
work = "build/pss_search"
# the patch (make pss_search-eco), whose synthesis is the changed RTL's, and the database that the layout groups
# read: the patch itself, or with -D final=VARIANT the optional second step (make pss_search-eco-sr)
variant = "eco"
final = "eco"

[[mode]]
name = "func"
sdc = ["constraints/pss_search.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pss_search.sdc"]

# files.synth is the changed RTL synthesised by the frozen flow, which equiv proves the patched layout against.
[files]
synth = "$work/results/ihp-sg13g2/pss_search/$variant/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/pss_search/$final/6_final.odb"
gds = "$work/results/ihp-sg13g2/pss_search/$final/6_final.gds"

# The top places the four copies from the frozen abstract, so the ECO keeps its ports, pins and outline, and it
# keeps the clock tree too. Cells near the patch may move, so placement is measured by the project's own
# comparison (make pss_search-eco-compare) and by the goal below.
[frozen]
start = "$work/results/ihp-sg13g2/pss_search/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# At least 95% of the frozen cells keep their place.
[[goal]]
figure = "frozen_cells_kept_pct"
value = "100.0 * (1.0 - (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed))"
min = 95

# The top keeps 70% of the period at every pin, for the nearest and the farthest copy alike, except at rst_n
# and peak_ready, whose fanout inside needs more of it.
[[timing.port]]
name = "rst_n"
input_pct = [0, 50]
load_ff = 10

[[timing.port]]
name = "peak_ready"
input_pct = [0, 60]
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "sg13g2_buf_2"
load_ff = 10

# The partition holds no memory. These are the top's, which the bench instantiates around it.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for a scan flop and stitched into four chains after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the scan interface that both levels declare; the partition has no reset synchronizer for it to bypass"
