# After the power grid: TopVia1 cuts of the two grids closer than the kit's TopVia1 spacing (0.42 um).
#
# Where a TopMetal1 stripe straddles an sram's edge, the sram grid's Metal5 strap reaches out under the whole
# stripe and gets a via there, while the core grid's Metal1 rail that starts beside the sram gets its own stack
# to the same stripe. Run T8's DRC found three such pairs 0.1 um apart (TV1.b) at the east edge of
# u_hfb_sram8. The strap's via goes: the strap keeps its vias at the other stripes that cross the sram, while the
# rail's stack is its only one at that stripe. The check runs again afterwards and stops the flow if any pair
# is left.

proc topvia_cuts {} {
    set cuts {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { continue }
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {$via eq "NULL"} { continue }
                lassign [$box getViaXY] ox oy
                set count 0
                foreach cut [$via getBoxes] {
                    set layer [$cut getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "TopVia1"} { continue }
                    incr count
                }
                foreach cut [$via getBoxes] {
                    set layer [$cut getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "TopVia1"} { continue }
                    lappend cuts [list [expr {$ox + [$cut xMin]}] [expr {$oy + [$cut yMin]}] \
                        [expr {$ox + [$cut xMax]}] [expr {$oy + [$cut yMax]}] $box $count]
                }
            }
        }
    }
    return [lsort -integer -index 0 $cuts]
}

# pairs of cuts of different vias closer than the spacing, as {box box count count}
proc topvia_close_pairs {spacing} {
    set cuts [topvia_cuts]
    set pairs {}
    set n [llength $cuts]
    for {set i 0} {$i < $n} {incr i} {
        lassign [lindex $cuts $i] ax0 ay0 ax1 ay1 abox acount
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
            lassign [lindex $cuts $j] bx0 by0 bx1 by1 bbox bcount
            if {$bx0 - $ax1 >= $spacing} { break }
            if {$abox eq $bbox} { continue }
            set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
            set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
            if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                lappend pairs [list $abox $bbox $acount $bcount]
                puts [format "post_pdn: TopVia1 cuts %.3f um apart at (%.3f, %.3f) and (%.3f, %.3f)" \
                    [expr {sqrt($dx * $dx + $dy * $dy) / 1000.0}] [expr {$ax0 / 1000.0}] [expr {$ay0 / 1000.0}] \
                    [expr {$bx0 / 1000.0}] [expr {$by0 / 1000.0}]]
            }
        }
    }
    return $pairs
}

set spacing [expr {round(0.42 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set pairs [topvia_close_pairs $spacing]
puts "post_pdn: [llength $pairs] TopVia1 pairs under 0.42 um"
set removed {}
foreach pair $pairs {
    lassign $pair abox bbox acount bcount
    # the via with more cuts is the strap's
    set box [expr {$acount >= $bcount ? $abox : $bbox}]
    if {[lsearch -exact $removed $box] < 0} {
        lappend removed $box
    }
}
foreach box $removed {
    odb::dbSBox_destroy $box
}
puts "post_pdn: [llength $removed] strap vias removed"
set left [llength [topvia_close_pairs $spacing]]
if {$left > 0} {
    error "post_pdn: $left TopVia1 pairs under 0.42 um are left"
}
