# POST_FINAL_REPORT_TCL: the flow's final figures on the extraction that sign-off reads.
#
# Sign-off extracts once with the kit's rules, as the flow's final report does, and writes each corner's SPEF
# with its own capacitance unit: *C_UNIT 1.12 PF at slow and 0.88 PF at fast. The flow's 6_final.spef has
# 1 PF, so its report gave 12% less capacitance at slow than sign-off: T16's base read -0.04 ns here and
# -0.45 ns in sign-off (runs/g1_extraction_gap.rst). Each corner here reads a copy with its own unit, and the
# figures below are the ones the flow is judged by: setup at every corner, hold at every corner, and the slew
# and capacitance pins over their limits. They are written to 6_signoff_rc.rpt in the reports folder and
# printed with the prefix 'final_signoff_rc:'. A missing SPEF or unit line stops the stage.
set capacitance_units {slow 1.12 typ 1 fast 0.88}
set source $::env(RESULTS_DIR)/6_final.spef
if {![file exists $source]} {
    error "final_signoff_rc: no $source"
}
set channel [open $source]
set spef [read $channel]
close $channel
foreach corner [sta::scenes] {
    if {![dict exists $capacitance_units $corner]} {
        error "final_signoff_rc: no capacitance unit for corner $corner"
    }
    set copy $spef
    if {[regsub -line {^\*C_UNIT 1 PF$} $copy "*C_UNIT [dict get $capacitance_units $corner] PF" copy] != 1} {
        error "final_signoff_rc: $source has no line '*C_UNIT 1 PF'"
    }
    set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel $copy
    close $channel
    unset copy
    read_spef -corner $corner $scaled
    file delete $scaled
}
unset spef

set report $::env(REPORTS_DIR)/6_signoff_rc.rpt
set lines {}
foreach corner [sta::scenes] {
    foreach {kind min_max} {setup max hold min} {
        set slack [sta::worst_slack -corner $corner -$min_max]
        set failing 0
        foreach path [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            incr failing
        }
        lappend lines [format "final_signoff_rc: %s %s worst %.4f ns, %d endpoints below 0" \
                           $kind $corner $slack $failing]
    }
}
set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
puts $channel [format "final_signoff_rc: %d slew pins and %d capacitance pins over their limits" \
                   [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $channel
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report
puts [format "final_signoff_rc: %d slew pins and %d capacitance pins over their limits" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
