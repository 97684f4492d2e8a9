# Sourced after the clock tree is built (CTS_ADJUST_TCL), ahead of the repair after the tree.
#
# The tree builder leaves some clock nets that break the library's fanout limit of 8 or the clock slew limit:
# the root buffer of a small gated tree drove 32 registers directly, and a leaf behind the replay gate of
# hfb_ctrl spread six registers over 1.3 mm (run T7: 9 buffers over fanout 8, 35 register clock pins over
# 150 ps at the typical corner). Each clock net whose sinks number more than CLOCK_SPLIT_FANOUT, or lie further
# than CLOCK_SPLIT_SPAN (um, half perimeter) apart or from their driver, gets its sinks cut into groups of at
# most CLOCK_SPLIT_FANOUT within CLOCK_SPLIT_SPAN, and each group a buffer at its centre. Buffers that this
# script, like every buffer, count as sinks for the fanout but never as far sinks, so a round adds no buffer
# in front of its own buffers. Three rounds at most; a net still over the limits is reported by name.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set fanout_limit [expr {[info exists ::env(CLOCK_SPLIT_FANOUT)] ? $::env(CLOCK_SPLIT_FANOUT) : 8}]
set span_limit [expr {([info exists ::env(CLOCK_SPLIT_SPAN)] ? $::env(CLOCK_SPLIT_SPAN) : 300) * $unit}]
set split_cell [expr {[info exists ::env(CLOCK_SPLIT_CELL)] ? $::env(CLOCK_SPLIT_CELL) : "sg13g2_buf_8"}]

proc ::clock_split_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc ::clock_split_span {points} {
    set xs {}; set ys {}
    foreach point $points {
        lassign $point x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Trunk nets run from buffer to buffer over long distances by design, so only the tree's end points (registers,
# clock gates, macro clock pins) count as far sinks.
proc ::clock_split_repeater {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match *_buf_* $master] || [string match *_inv_* $master]}]
}

# nets of the clock network that the tree has built, with their driver and sinks
proc ::clock_split_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {$driver ne "" && [llength $sinks]} {
            lappend nets [list $net $driver $sinks]
        }
    }
    return $nets
}

set added 0
for {set round 0} {$round < 3} {incr round} {
    set splits {}
    foreach entry [::clock_split_nets $block] {
        lassign $entry net driver sinks
        lassign [::clock_split_xy $driver] dx dy
        set far 0
        set points {}
        foreach sink $sinks {
            if {[::clock_split_repeater $sink]} {
                continue
            }
            set point [::clock_split_xy $sink]
            lappend points $point
            lassign $point x y
            if {abs($x - $dx) + abs($y - $dy) > $span_limit} {
                set far 1
            }
        }
        set wide [expr {[llength $points] && [::clock_split_span $points] > $span_limit}]
        if {[llength $sinks] > $fanout_limit || $far || $wide} {
            lappend splits [list $net $driver $sinks]
        }
    }
    if {![llength $splits]} {
        break
    }
    foreach entry $splits {
        lassign $entry net driver sinks
        # sinks in order along the strip, cut where a group is full or grows past the span
        set ordered [lsort -integer -index 1 [lmap sink $sinks { list $sink {*}[::clock_split_xy $sink] }]]
        set groups {}
        set group {}
        foreach item $ordered {
            set trial [concat $group [list $item]]
            if {[llength $group] && ([llength $trial] > $fanout_limit \
                    || [::clock_split_span [lmap member $trial { lrange $member 1 2 }]] > $span_limit)} {
                lappend groups $group
                set group [list $item]
            } else {
                set group $trial
            }
        }
        lappend groups $group
        lassign [::clock_split_xy $driver] dx dy
        set net_name [$net getName]
        foreach group $groups {
            # a lone sink near the driver stays on it
            if {[llength $group] == 1} {
                lassign [lindex $group 0] sink x y
                if {abs($x - $dx) + abs($y - $dy) <= $span_limit} {
                    continue
                }
            }
            set sx 0; set sy 0
            set pins {}
            foreach member $group {
                lassign $member sink x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
            }
            set cx [expr {double($sx) / [llength $group] / $unit}]
            set cy [expr {double($sy) / [llength $group] / $unit}]
            insert_buffer -buffer_cell $split_cell -net $net_name -load_pins $pins -location [list $cx $cy] \
                -buffer_name clock_split -net_name clock_split_net
            incr added
        }
    }
    # the nets that insert_buffer made carry the clock too
    foreach net [$block getNets] {
        if {[string match clock_split_net* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts "split_clock_nets: round $round split [llength $splits] clock nets, $added buffers so far"
}

foreach entry [::clock_split_nets $block] {
    lassign $entry net driver sinks
    if {[llength $sinks] > $fanout_limit} {
        puts "split_clock_nets: [$net getName] still drives [llength $sinks] sinks"
    }
}
puts "split_clock_nets: $added buffers added"
detailed_placement
