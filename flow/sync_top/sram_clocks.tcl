# SRAM clock pins on the register tree.
#
# The tree builder puts every macro clock pin on one macro tree with the partitions and the clock gates, and
# pads each SRAM's branch with delay buffers to the latency of the gated subtrees and the partitions' own
# trees. That clocked the SRAMs 0.4 to 1.2 ns after the registers that capture their read data (run T19: the
# candidate table at 4.93 ns against 3.73 ns for read_q at slow), while the read access alone takes 5.5 to
# 5.7 ns of the 7.233 ns period, and the hold repair then padded the write data and addresses into the late
# macros with delay cells.
#
# sram_clocks_detach (PRE_CTS_TCL) takes each SRAM's clock pin off its net before the tree is built, and
# sram_clocks_attach (the first of CTS_ADJUST_TCL, after the tree) joins each to the nearest leaf net of the
# ungated register tree that has room under CLOCK_SPLIT_FANOUT, so that the macro is clocked with the
# registers around it. Either step stops the run if it finds no SRAM, a clock pin without a net, or no leaf.

proc ::sram_clock_masters {} {
    if {![info exists ::env(SRAM_CLOCK_MASTERS)] || [llength $::env(SRAM_CLOCK_MASTERS)] == 0} {
        error "sram_clocks: SRAM_CLOCK_MASTERS is not set"
    }
    return $::env(SRAM_CLOCK_MASTERS)
}

proc ::sram_clock_pin_name {} {
    return [expr {[info exists ::env(SRAM_CLOCK_PIN)] ? $::env(SRAM_CLOCK_PIN) : "A_CLK"}]
}

proc ::sram_clocks_detach {} {
    set block [ord::get_db_block]
    set ::sram_clock_detached {}
    set pin_name [::sram_clock_pin_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [::sram_clock_masters]} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "sram_clocks: [$inst getName]/$pin_name has no net"
        }
        set net [$iterm getNet]
        lappend ::sram_clock_detached [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    if {[llength $::sram_clock_detached] == 0} {
        error "sram_clocks: no instance of [::sram_clock_masters]"
    }
    puts "sram_clocks: [llength $::sram_clock_detached] SRAM clock pins taken off the tree"
}

proc ::sram_clock_centre {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# leaf nets of the ungated tree that the builder made from net_name: clkbuf_leaf_<n>_<net_name>_regs drives
# clknet_leaf_<n>_<net_name>_regs
proc ::sram_clock_leaves {block net_name} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_leaf_*_${net_name}_regs" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set sinks 0
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr sinks
                    }
                }
                lappend leaves [list [$iterm getNet] $iterm $sinks]
            }
        }
    }
    return $leaves
}

proc ::sram_clocks_attach {} {
    if {![info exists ::sram_clock_detached]} {
        error "sram_clocks: sram_clocks_detach did not run before the tree"
    }
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set room [expr {[info exists ::env(CLOCK_SPLIT_FANOUT)] ? $::env(CLOCK_SPLIT_FANOUT) : 8}]
    set pin_name [::sram_clock_pin_name]
    set added {}
    foreach entry $::sram_clock_detached {
        lassign $entry inst_name net_name
        set leaves [::sram_clock_leaves $block $net_name]
        if {[llength $leaves] == 0} {
            error "sram_clocks: no leaf of the register tree of $net_name"
        }
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [::sram_clock_centre $iterm] px py
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net driver sinks
            # a leaf already joined to an SRAM counts that pin among its sinks
            if {$sinks >= $room} {
                continue
            }
            lassign [::sram_clock_centre $driver] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "sram_clocks: no leaf of $net_name with room under $room sinks for $inst_name"
        }
        lassign $best net driver sinks
        $iterm connect $net
        puts [format "sram_clocks: %s/%s on %s (%d sinks before, driver %.1f um away)" $inst_name $pin_name \
            [$net getName] $sinks [expr {double($best_distance) / $unit}]]
        lappend added $inst_name
    }
    puts "sram_clocks: [llength $added] SRAM clock pins joined to the register tree"
}
