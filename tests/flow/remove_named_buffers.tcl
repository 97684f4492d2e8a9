# Self-test of flow/common/remove_named_buffers.tcl on a placed database (ODB): two buffers named exactly go
# and nothing else does, and a name that matches no cell stops the call before anything is removed.
# Environment: ODB, the database, and LIBERTY, the Liberty files.
set odb $::env(ODB)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $odb
source [file join [file dirname [info script]] ../../flow/common/remove_named_buffers.tcl]
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
    }
}
if {[llength $buffers] < 3} {
    puts "remove_named_buffers test: FAIL, only [llength $buffers] buffers in $odb"
    exit 1
}
set failures 0
set before [llength [$block getInsts]]
set removed [::remove_named_buffers $block [lrange $buffers 0 1]]
set after [llength [$block getInsts]]
if {$removed == 2 && $before - $after == 2} {
    puts "remove_named_buffers test: pass, two named buffers removed and $after cells left"
} else {
    puts "remove_named_buffers test: FAIL, $removed reported and [expr {$before - $after}] removed for two names"
    incr failures
}
set before $after
if {[catch {::remove_named_buffers $block [list [lindex $buffers 2] no_such_buffer]} message]} {
    puts "remove_named_buffers test: refused as it should: $message"
} else {
    puts "remove_named_buffers test: FAIL, a name that matches nothing was accepted"
    incr failures
}
if {[llength [$block getInsts]] != $before} {
    puts "remove_named_buffers test: FAIL, [expr {$before - [llength [$block getInsts]]}] cells removed after the refusal"
    incr failures
}
if {$failures > 0} {
    exit 1
}
puts "remove_named_buffers test: PASS"
