# The tree builder puts macro clock pins on one tree with the partitions and the clock gates and pads each
# SRAM branch to their latency, which clocks an SRAM well after the registers that capture its reads. So the
# SRAM clock pins leave the net before the tree is built and join the nearest register-tree leaf after it.

proc ::sram_clock_pin_name {} {
    return [expr {[info exists ::env(SRAM_CLOCK_PIN)] ? $::env(SRAM_CLOCK_PIN) : "A_CLK"}]
}

proc ::sram_clocks_detach {} {
    set block [ord::get_db_block]
    set pin_name [::sram_clock_pin_name]
    set ::sram_clock_detached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(SRAM_CLOCK_MASTERS)} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "sram_clocks: [$inst getName]/$pin_name has no net"
        }
        lappend ::sram_clock_detached [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
    if {![llength $::sram_clock_detached]} {
        error "sram_clocks: no instance of $::env(SRAM_CLOCK_MASTERS)"
    }
    puts "sram_clocks: [llength $::sram_clock_detached] SRAM clock pins taken off the tree"
}

proc ::sram_clock_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# clkbuf_leaf_<n>_<net>_regs drives a leaf of the ungated tree
proc ::sram_clock_leaves {block net_name} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_leaf_*_${net_name}_regs" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set sinks 0
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr sinks
                }
            }
            lappend leaves [list [$iterm getNet] $iterm $sinks]
        }
    }
    return $leaves
}

proc ::sram_clocks_attach {} {
    if {![info exists ::sram_clock_detached]} {
        error "sram_clocks: the SRAM clock pins were not taken off before the tree"
    }
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set room [expr {[info exists ::env(CLOCK_SPLIT_FANOUT)] ? $::env(CLOCK_SPLIT_FANOUT) : 8}]
    set pin_name [::sram_clock_pin_name]
    foreach entry $::sram_clock_detached {
        lassign $entry inst_name net_name
        set leaves [::sram_clock_leaves $block $net_name]
        if {![llength $leaves]} {
            error "sram_clocks: no leaf of the register tree of $net_name"
        }
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [::sram_clock_xy $iterm] px py

        # nearest leaf with room under the fanout of the clock-net splits
        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver sinks
            if {$sinks >= $room} {
                continue
            }
            lassign [::sram_clock_xy $driver] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "sram_clocks: no leaf of $net_name has room for $inst_name"
        }

        lassign $best net driver sinks
        $iterm connect $net
        puts [format "sram_clocks: %s on %s, %d sinks before, driver %.1f um away" $inst_name [$net getName] \
            $sinks [expr {double($best_distance) / $unit}]]
    }
}
