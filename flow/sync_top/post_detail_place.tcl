# Setup is repaired once on the legal placement, with the clock still ideal, so that placed timing reflects
# sized drivers on the long spine and channel nets. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10000
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
