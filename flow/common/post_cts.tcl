# The port budgets count from the mean clock arrival, which exists only once the tree is built, so the SDC is
# read again here and timing is repaired after that (SKIP_CTS_REPAIR_TIMING = 1). SDC_FILE is unset in this
# stage, hence BLOCK_SDC.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# adjustments of the tree and its neighbours that a level names in CTS_ADJUST_TCL
if {[info exists ::env(CTS_ADJUST_TCL)]} {
    foreach script $::env(CTS_ADJUST_TCL) {
        source $script
    }
    estimate_parasitics -placement
}

# A level whose paths read much worse at global route sets POST_CTS_SETUP_MARGIN, so that this repair sizes its
# drivers past zero while cells can still move freely.
if {[info exists ::env(POST_CTS_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(POST_CTS_SETUP_MARGIN)
}
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
