# Nets between logic on the two sides of the lower sram row that do not pass through its bay, by driver and
# load. Each must start and end at a register or a macro pin, and any other is listed with its slack.
# Run through the flow's run target, with ROW_DB and ROW_SDC in the results folder and ROW_FLOORPLAN the
# generator's floorplan.json. Exits with an error when the floorplan or the database lacks what it needs.

package require json
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROW_DB) $::env(ROW_SDC)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set plan [json::json2dict [read [open $::env(ROW_FLOORPLAN)]]]
set bay [dict get $plan regions centre]
set row_b [dict get $plan row_b]
if {[llength $bay] != 4 || [llength $row_b] == 0} {
    error "row_crossings: no centre column or no row b in $::env(ROW_FLOORPLAN)"
}
set sram_h [lindex [dict get $plan sizes data] 1]
set row_low [lindex [lindex $row_b 0] 1]
set row_high [expr {$row_low + $sram_h}]
lassign $bay bay_x0 - bay_x1 -

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

proc side {y} {
    if {$y < $::row_low} { return south }
    if {$y > $::row_high} { return north }
    return row
}

# a register pin: any pin of a sequential cell, a macro or a partition
proc registered {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [$master isSequential]
}

set crossings 0
set bare {}
set checked 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || $loads eq {}} { continue }
    incr checked
    lassign [pin_xy $driver] dx dy
    set dside [side $dy]
    foreach load $loads {
        lassign [pin_xy $load] lx ly
        set lside [side $ly]
        if {$dside eq $lside || "row" in [list $dside $lside]} { continue }
        if {max($dx, $lx) >= $bay_x0 && min($dx, $lx) <= $bay_x1} { continue }
        incr crossings
        set detour [expr {2 * min(abs($bay_x0 - max($dx, $lx)), abs(min($dx, $lx) - $bay_x1))}]
        set kind [expr {[registered $driver] && [registered $load] ? "register" : "logic"}]
        puts [format "row_crossings: %-8s %-50s %s -> %s, %.0f um round the bay" $kind [$net getName] \
            "[[$driver getInst] getName]/[[$driver getMTerm] getName]" \
            "[[$load getInst] getName]/[[$load getMTerm] getName]" $detour]
        if {$kind eq "logic"} { lappend bare [$net getName] }
    }
}
if {$checked == 0} {
    error "row_crossings: no signal net with a driver and a load"
}

if {[llength $bare] > 0} {
    estimate_parasitics -placement
    foreach name [lsort -unique $bare] {
        set paths [find_timing_paths -through [get_nets $name] -path_delay max]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "unconstrained"}]
        puts "row_crossings: not registered $name, slack $slack ns (placement estimate)"
    }
}
puts "row_crossings: $checked nets, $crossings driver-load pairs cross row b outside its bay,\
    [llength [lsort -unique $bare]] nets of them not between registers"
