# Sourced by flow/sync_top/post_cts.tcl; tests/flow/remove_named_buffers.tcl (make flow-selftest) checks it.

# remove_buffers reads its arguments as patterns, and where none matches it removes every buffer that it can
# (4,207 on the partition's placed database for one unknown name). Here each name is looked up exactly, the
# call is refused if one matches no cell or more than one, and the count of cells removed is checked against
# the names. The tool's own message (RSZ-0026) is no such count: in trial T11 it said 54 buffers for eight
# names while the cell count fell by eight, as it may have in run T9b (59 for four).
proc ::remove_named_buffers {block names} {
    set cells {}
    foreach name $names {
        set pattern [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name]
        set found [get_cells -quiet $pattern]
        if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
            error "post_cts: buffer $name matched [llength $found] cells"
        }
        lappend cells [lindex $found 0]
    }
    set before [llength [$block getInsts]]
    rsz::remove_buffers_cmd $cells
    set removed [expr {$before - [llength [$block getInsts]]}]
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            error "post_cts: buffer $name is still in the design"
        }
    }
    if {$removed != [llength $names]} {
        error "post_cts: $removed cells removed for [llength $names] names"
    }
    return $removed
}
