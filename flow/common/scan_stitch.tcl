# Chains are equal vertical stripes of flops, west to east, from a rough placement. Each one runs down the west
# half of its stripe and back up the east half, so that both its ends lie near the scan ports on the north edge,
# or the other way round for ports on the south edge (SCAN_PORT_EDGE).
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set port_edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "north"}]
switch -- $port_edge {
    north {lassign {down up} outward inward}
    south {lassign {up down} outward inward}
    default {error "scan_stitch: SCAN_PORT_EDGE is $port_edge, north or south expected"}
}

# scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < 2 * $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
}

# order of one half stripe, in bands from the top (down) or from the bottom (up)
proc ::scan_band_order {cells direction} {
    set ys [lmap cell $cells {lindex $cell 1}]
    set xs [lmap cell $cells {lindex $cell 0}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
    set height [expr {max($top - $bottom, 1.0)}]
    set band [expr {max(sqrt(3.0 * $width * $height / [llength $cells]), 3.78)}]
    set keyed {}
    foreach cell $cells {
        lassign $cell x y
        set index [expr {int(($direction eq "down" ? $top - $y : $y - $bottom) / $band)}]
        lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $cell]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc ::scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A chain that ended on the first stage of a synchronizer would carry its metastable output to a port, so a flop
# with a tied D moves back from the chain end.
proc ::scan_tied_d {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
        if {[$block findBTerm $name] eq "NULL"} {
            error "scan_stitch: no port $name"
        }
    }
}

set by_x [lsort -real -index 0 $flops]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set link_length 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $by_x $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
        [::scan_band_order [lrange $stripe 0 [expr {$middle - 1}]] $outward] \
        [::scan_band_order [lrange $stripe $middle end] $inward]]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [::scan_tied_d [lindex $order $end 2]]} {
        incr end -1
    }
    set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

    set port [expr {$first_port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
    }

    # chain links
    puts $report "chain $port [llength $order]"
    lassign {} from_x from_y
    foreach cell $order {
        lassign $cell x y inst
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [::scan_net_of $block [$inst findITerm Q] "[$inst getName]_scan_q"]
        if {$from_x ne ""} {
            set link_length [expr {$link_length + abs($x - $from_x) + abs($y - $from_y)}]
        }
        lassign [list $x $y] from_x from_y
        puts $report [$inst getName]
    }

    # chain end; a tie left with nothing to drive goes
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$old getITerms] {
                if {[regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {![llength [$old getITerms]]} {
                odb::dbNet_destroy $old
            }
        }
    }
}
close $report
puts [format "scan_stitch: %d flops in %d chains, %.0f um of links between flops" $count $chains $link_length]
