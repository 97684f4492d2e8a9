# The port budgets count from the mean clock arrival, which exists only once the tree is built, so the SDC is
# read again here and timing is repaired after that (SKIP_CTS_REPAIR_TIMING = 1). SDC_FILE is unset in this
# stage, hence BLOCK_SDC.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
