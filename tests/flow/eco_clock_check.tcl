# Self-test of the partition ECO's guards (flow/pss_search/eco_procs.tcl) on a routed partition database
# (ODB): the clock-cell check passes on the database as read and fails once a clock-tree buffer has moved by
# one site; the routing fence holds the die at the bounding box and gives both back once removed.
# eco_repair_antennas is not exercised here (it needs global routes). Prints "eco_clock_check: PASS" only if all hold.
read_db $::env(ODB)
source [file join [file dirname [info script]] ../../flow/pss_search/eco_procs.tcl]
set block [ord::get_db_block]
lassign [::eco_snapshot $block] cells_before nets_before

# 1. unchanged database
::eco_check_clock_cells $block $cells_before selftest_same

# 2. the routing fence (the die held at the frozen bounding box), set and removed
set bbox [::eco_bbox $block]
set die [$block getDieArea]
set die_before [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_area [::eco_fence_routing $block $bbox]
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $bbox} {
    error "eco_clock_check: the fence did not hold the die at $bbox"
}
::eco_unfence_routing $block $die_area $bbox selftest_fence
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $die_before || [::eco_bbox $block] ne $bbox} {
    error "eco_clock_check: die area or bounding box changed after the fence was removed"
}

# 3. one clock buffer moved by one site must fail the check
set moved ""
foreach inst [$block getInsts] {
    if {[::eco_on_clock $inst] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "eco_clock_check: no clock buffer found"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
if {![catch {::eco_check_clock_cells $block $cells_before selftest_moved} message]} {
    error "eco_clock_check: a moved clock buffer ([$moved getName]) passed the check"
}
puts "eco_clock_check: the moved buffer failed the check as expected: $message"
puts "eco_clock_check: PASS"
