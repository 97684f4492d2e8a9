# The tree builder moves each clock gate toward its sinks and leaves behind the cell that drives its enable.
# That enable is checked against the gate's own clock pin, high in the tree, so it has more than a nanosecond
# less than a flop's input and cannot also cross the core on a small cell. Each cell that drives nothing but
# an enable is moved beside its gate, ahead of timing repair, so that the long wire falls to a buffer.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
    set enable [$gate findITerm GATE]
    if {$enable eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
    }

    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential] || [$driver isFixed]} {
            continue
        }
        lassign [$gate getLocation] x y
        set from [$driver getLocation]
        $driver setLocation [expr {$x - [[$driver getMaster] getWidth]}] $y
        $driver setOrient [$gate getOrient]
        puts "place_gate_enables: [$driver getName] from $from to [$driver getLocation], beside [$gate getName]"
        incr moved
    }
}
puts "place_gate_enables: $moved enable drivers moved"
