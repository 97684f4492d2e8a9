source [file join [file dirname [info script]] ../common/post_cts.tcl]

# Setup repair can string unit buffers on one side path and then fail on it (run T7: nine rebuffer cells into
# the ephemeris record, -0.46 ns). Every chain of two or more such buffers is taken out and the path
# repaired again.
proc ::rebuffer_chains {block} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
                lappend chained [$inst getName] [[$driver getInst] getName]
            }
        }
    }
    return [lsort -unique $chained]
}

source [file join [file dirname [info script]] ../common/remove_named_buffers.tcl]

set chained [::rebuffer_chains [ord::get_db_block]]
puts "post_cts: [llength $chained] chained rebuffer cells"
if {[llength $chained] > 0} {
    puts "post_cts: [::remove_named_buffers [ord::get_db_block] $chained] buffers removed"
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    check_placement -verbose
    puts "post_cts: [llength [::rebuffer_chains [ord::get_db_block]]] chained rebuffer cells after the second repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
