# ECO stage on a routed database: repair slew, capacitance, setup and hold against sign-off's own extraction,
# then route the touched nets again.
#
# Run through the flow's 'run' target in an ECO variant (mk/sync_top.mk, sync_top-eco), so that the flow's
# libraries, corners and estimates are loaded. Inputs, in the variant's results folder:
#   eco_in.odb, eco_in.sdc   the routed database of the base variant (6_final) and its SDC
#   ECO_SPEF_DIR             sign-off's parasitics of that database, one SPEF a corner (CORNER_NAME.spef)
# Output: 6_1_fill.odb and 6_1_fill.sdc, from which the flow's 6_report and GDS steps go on.
#
# Only new and changed cells move: every other cell is locked around detailed placement. Each net whose pins
# changed, moved or were resized loses its wires and is routed again. The round stops with an error if the
# routed result has unrouted nets or detailed-route violations. Timing after the round is read from the
# flow's final report and from sign-off, not here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]

# sign-off's extraction, a corner each
foreach {corner file} $::env(ECO_SPEF) {
    if {![file exists $file]} {
        error "eco_repair: no parasitics $file for corner $corner"
    }
    read_spef -corner $corner $file
}

# The port budgets count from a register near the mean clock arrival, which must be chosen on the extraction:
# chosen before it, T20's stage counted rpt_ready from a register 0.2 ns early and read its paths as met.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

proc ::eco_report {label} {
    puts "eco_repair: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
::eco_report "before"

# a snapshot of every cell and net, to find what the repair touches
proc ::eco_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}

remove_fillers
lassign [::eco_snapshot $block] cells_before nets_before

global_route -start_incremental

# the port buffers that the repairs may have taken away
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS)} {
    set unit [$block getDbUnitsPerMicron]
    source [file join [file dirname [info script]] buffer_open_ports.tcl]
}

# The own buffer of each input port in ECO_PORT_BUFFER_PORTS goes back beside its pin when the placer has left
# it further away than ECO_PORT_BUFFER_DISTANCE, so that the port's weak driving cell sees a short wire and the
# buffer drives the long one (run T21 placed rpt_ready's buffer 941 um from its pin). The extraction still holds the old wires of the two nets, so the repairs below
# judge these paths as they were, and sign-off judges them as moved.
set moved_port_buffers {}
if {[info exists ::env(ECO_PORT_BUFFER_PORTS)] && $::env(ECO_PORT_BUFFER_PORTS) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$::env(ECO_PORT_BUFFER_DISTANCE) * $dbu}]
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set named 0
        foreach pattern $::env(ECO_PORT_BUFFER_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                set named 1
            }
        }
        if {!$named} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {![string match *_buf_* [$master getName]] || [$inst isFixed]} {
            continue
        }
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} {
            continue
        }
        set new_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set new_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $new_x $new_y
        lappend moved_port_buffers [$inst getName]
        puts [format "eco_repair: port %s: buffer %s moved from (%.2f, %.2f) to its pin" [$bterm getName] \
            [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# The nets that the repairs make have no extraction, and the resizer sizes their drivers as if they had no
# wire: in run T8's ECO, new sg13g2_buf_1 cells on the reset tree drove 328 fF, and reset recovery went from
# +0.33 to -1.36 ns. (An estimate from placement under the extraction stops the resizer with EST-0104.) So the
# reset tree is kept as routed: every net with an asynchronous reset load, the nets above it up to the first
# driver that is not a buffer, and those buffers.
if {[info exists ::env(ECO_KEEP_RESET_TREE)] && $::env(ECO_KEEP_RESET_TREE)} {
    set keep_nets [dict create]
    set keep_cells [dict create]
    set todo {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B" && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
            }
        }
    }
    while {[llength $todo] > 0} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $keep_nets [$net getName]]} { continue }
        dict set keep_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set driver [$iterm getInst]
            if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} { continue }
            dict set keep_cells [$driver getName] 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
            }
        }
    }
    foreach name [dict keys $keep_nets] { [$block findNet $name] setDoNotTouch 1 }
    foreach name [dict keys $keep_cells] { [$block findInst $name] setDoNotTouch 1 }
    puts "eco_repair: reset tree kept, [dict size $keep_nets] nets and [dict size $keep_cells] buffers"
}

# With ECO_SCOPE_INSTS (the top with the partition's ECO), only the cells on paths through those instances'
# pins, their fan-in up to the registers that launch and their fan-out up to the registers that capture, may
# change (cells on clock nets excepted); every other cell and net is held, so that the top changes only where the partition's new timing
# requires it. Open misses elsewhere stay as they were.
# ECO_SCOPE_FILE names such instances one a line (the partition's ECO: the cells that its patch added).
set scope_held {}
set scope_names {}
if {[info exists ::env(ECO_SCOPE_INSTS)]} {
    lappend scope_names {*}$::env(ECO_SCOPE_INSTS)
}
if {[info exists ::env(ECO_SCOPE_FILE)] && $::env(ECO_SCOPE_FILE) ne ""} {
    set channel [open $::env(ECO_SCOPE_FILE)]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $listed] == 0} {
        error "eco_repair: $::env(ECO_SCOPE_FILE) names no instance"
    }
    lappend scope_names {*}$listed
}
if {[llength $scope_names] > 0} {
    set scope_pins {}
    foreach name $scope_names {
        if {[$block findInst $name] eq "NULL"} {
            error "eco_repair: ECO_SCOPE_INSTS names $name, which the database does not hold"
        }
        lappend scope_pins {*}[get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]]
    }
    set in_scope [dict create]
    foreach cell [concat [get_fanin -to $scope_pins -flat -only_cells] [get_fanout -from $scope_pins -flat -only_cells]] {
        dict set in_scope [string map {\\ ""} [get_full_name $cell]] 1
    }
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        set on_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {!$on_clock && [dict exists $in_scope [string map {\\ ""} [$inst getName]]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set free_nets [[$iterm getNet] getName] 1
                }
            }
        } elseif {![$inst isDoNotTouch] && ![string match sg13g2_antennanp* [[$inst getMaster] getName]] \
            && ![[$inst getMaster] isBlock]} {
            # Antenna diodes are only loads; held, they stop any buffer on their nets (RSZ-3006). So do the
            # partitions and SRAMs, which no repair can change: a buffer before u_search0/seed_data[12] stopped
            # the first try of the top with the ECO partition.
            $inst setDoNotTouch 1
            lappend scope_held $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend scope_held $net
        }
    }
    puts "eco_repair: scope of [llength $scope_names] instances: [dict size $in_scope] cells on paths through\
        their pins; [llength $scope_held] cells and nets held"
}

# The top with the partition's ECO repairs only what the partition's new timing loses, not the misses that the
# top already had with the frozen partition, which stay open as they were.
# ECO_FROZEN_SLACKS_OUT: a session with the frozen partition's views (on the same database and extraction) writes
# each register or macro clock pin that captures a setup miss, with the worst slack there, and the counts of
# slew and capacitance violations, then stops without changing anything.
# ECO_FROZEN_SLACKS: the session with the ECO's views reads that file. Each such clock pin gets its frozen slack
# as less setup uncertainty, so that the repair sees there only the slack lost against the frozen top, and
# repair_design runs only if the ECO's views give more slew or capacitance violations than the frozen ones.
proc ::eco_base_setup_uncertainty {} {
    set channel [open $::env(BLOCK_SDC)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $text -> base]} {
        error "eco_repair: no setup uncertainty in $::env(BLOCK_SDC)"
    }
    return $base
}
# A pin by its name as a report prints it: a flop's pin with its escaped brackets dropped, a macro's bus pin
# with real ones.
proc ::eco_sta_pin {name} {
    set plain [string map {\\ ""} $name]
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $plain]]
    if {[llength $pins] == 0} {
        set pins [get_pins -quiet $plain]
    }
    return $pins
}
set electrical_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[info exists ::env(ECO_FROZEN_SLACKS_OUT)] && $::env(ECO_FROZEN_SLACKS_OUT) ne ""} {
    set report $::env(REPORTS_DIR)/eco_frozen_setup_ends.rpt
    report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end \
        -digits 4 > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set worst [dict create]
    set ends 0
    foreach line $lines {
        if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> endpoint kind required arrival slack]} {
            if {[regexp {VIOLATED} $line]} {
                error "eco_repair: unparsed line in $report: $line"
            }
            continue
        }
        incr ends
        if {$kind in {input output inout}} {
            puts "eco_repair: warning: the setup miss at port $endpoint ($slack ns) has no clock pin to carry it over;\
                the repair may work on it"
            continue
        }
        set pin [::eco_sta_pin $endpoint]
        if {[llength $pin] != 1} {
            error "eco_repair: the endpoint $endpoint names [llength $pin] pins"
        }
        set clock_pin ""
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            set iterm [sta::sta_to_db_pin $other]
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_pin [string map {\\ ""} [get_full_name $other]]
            }
        }
        if {$clock_pin eq ""} {
            error "eco_repair: the endpoint $endpoint has no pin on a clock net"
        }
        if {![dict exists $worst $clock_pin] || $slack < [dict get $worst $clock_pin]} {
            dict set worst $clock_pin $slack
        }
    }
    set channel [open $::env(ECO_FROZEN_SLACKS_OUT) w]
    puts $channel "electrical $electrical_count"
    dict for {pin slack} $worst {
        puts $channel "$pin $slack"
    }
    close $channel
    puts "eco_repair: frozen views: $ends setup endpoints miss, at [dict size $worst] clock pins;\
        $electrical_count slew and capacitance violations; written to $::env(ECO_FROZEN_SLACKS_OUT)"
    exit
}
# ECO_REPAIR_DESIGN = 0: no repair_design at all
set run_repair_design [expr {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)}]
if {!$run_repair_design} {
    puts "eco_repair: no repair_design (ECO_REPAIR_DESIGN is 0)"
}
if {[info exists ::env(ECO_FROZEN_SLACKS)] && $::env(ECO_FROZEN_SLACKS) ne ""} {
    set channel [open $::env(ECO_FROZEN_SLACKS)]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {![regexp {^electrical ([0-9]+)$} [lindex $lines 0] -> frozen_electrical]} {
        error "eco_repair: $::env(ECO_FROZEN_SLACKS) does not start with the electrical count"
    }
    set base [::eco_base_setup_uncertainty]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> pin slack]} {
            error "eco_repair: unparsed line in $::env(ECO_FROZEN_SLACKS): $line"
        }
        # 0.1 ps more, since the report rounds to 4 digits
        set_clock_uncertainty -setup [expr {$base + $slack - 0.0001}] [::eco_sta_pin $pin]
    }
    puts "eco_repair: [expr {[llength $lines] - 1}] clock pins carry their frozen setup miss as less uncertainty"
    if {$run_repair_design && $electrical_count <= $frozen_electrical} {
        set run_repair_design 0
        puts "eco_repair: $electrical_count slew and capacitance violations, $frozen_electrical with the frozen views;\
            no repair_design"
    }
    ::eco_report "with the frozen misses carried over"
}

# ECO_HOLD_MARGIN, where given, replaces the flow's hold margin: the partition's ECO keeps its frozen hold
# paths (+0.008 ns in sign-off), which the flow's 0.05 ns would all take for violations.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]

# ECO_CLOCK_PUSH names the buffer cell that gives the registers capturing setup paths below the setup margin from
# ECO_CLOCK_PUSH_SOURCES (ports, macros or both; ports if not given) a later clock (eco_clock_push.tcl), in at
# most ECO_CLOCK_PUSH_ROUNDS rounds; before the repairs, which then see the new clock arrivals.
if {[info exists ::env(ECO_CLOCK_PUSH)] && $::env(ECO_CLOCK_PUSH) ne ""} {
    source [file join [file dirname [info script]] eco_clock_push.tcl]
    set push_sources [expr {[info exists ::env(ECO_CLOCK_PUSH_SOURCES)] ? $::env(ECO_CLOCK_PUSH_SOURCES) : "ports"}]
    ::eco_clock_push $block [get_full_name [lindex [all_clocks] 0]] $::env(ECO_CLOCK_PUSH) \
        $::env(ECO_CLOCK_PUSH_ROUNDS) $::env(ECO_SETUP_MARGIN) $hold_margin 0.3 0.02 0.3 $push_sources
    ::eco_report "after the clock push"
}

set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
if {$run_repair_design} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}
# On a routed net the repair builds its buffer trees from the global routes, which can miss a pin of the net
# (RSZ-0074 on run T21), so a failed repair runs again without buffering, and then with sizing and pin swaps only.
set setup_tries {
    {}
    {-skip_buffering}
    {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
}
foreach options $setup_tries {
    if {![catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$options -verbose} \
              message]} {
        break
    }
    puts "eco_repair: setup repair with options '$options' stopped: $message"
}
# Where the repair cannot buffer a held driver (RSZ-3009 on run E11), the stage goes on and sign-off judges hold.
set hold_slack [sta::format_time [sta::worst_slack_cmd min] 4]
if {$hold_slack < $hold_margin} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
        puts "eco_repair: hold repair stopped: $message"
    }
} else {
    puts "eco_repair: hold slack $hold_slack ns, at least $hold_margin ns; no hold repair"
}
# A pin over its slew limit gets the next drive strength at its net's driver: with ECO_SLEW_SIZING = macros only
# macro inputs, with all every pin. Without repair_design this is the only slew repair. Clock nets, held cells and
# macro outputs are not sized; each such pin is printed. Returns the sized cells.
proc ::eco_size_slew_drivers {block scope report} {
    report_check_types -max_slew -violators -digits 4 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            if {[regexp {VIOLATED} $line]} {
                error "eco_repair: unparsed line in $report: $line"
            }
            continue
        }
        set pins [::eco_sta_pin $name]
        if {[llength $pins] == 0} {
            # a port: its driving cell's pin is listed of its own where it is a cell's
            continue
        }
        set pin [lindex $pins 0]
        set iterm [sta::sta_to_db_pin $pin]
        if {$scope eq "macros" && (![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal])} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts "eco_repair: warning: no net at $name"
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco_repair: warning: $name over its slew limit on clock net [$net getName]; not sized"
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "eco_repair: warning: $name over its slew limit: [llength $driver] driving cell pins; not sized"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $drivers [$inst getName]]} {
            dict set drivers [$inst getName] [list $cell $name]
        }
    }
    set sized {}
    dict for {inst_name item} $drivers {
        lassign $item cell name
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
            puts "eco_repair: warning: $name over its slew limit: its driver [$inst getName] ($master) is held"
            continue
        }
        if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
            puts "eco_repair: warning: $name over its slew limit: no drive strength in $master"
            continue
        }
        set bigger ""
        foreach next {2 4 8 16} {
            if {$next > $size && [[ord::get_db] findMaster $stem$next] ne "NULL"} {
                set bigger $stem$next
                break
            }
        }
        if {$bigger eq ""} {
            puts "eco_repair: warning: $name over its slew limit: no larger cell than $master"
            continue
        }
        puts "eco_repair: $name over its slew limit: [$inst getName] $master to $bigger"
        replace_cell $cell $bigger
        lappend sized $inst
    }
    return $sized
}
set slew_sizing [expr {[info exists ::env(ECO_SLEW_SIZING)] ? $::env(ECO_SLEW_SIZING) : 0}]
if {$slew_sizing ni {0 macros all}} {
    error "eco_repair: ECO_SLEW_SIZING is $slew_sizing, not 0, macros or all"
}
if {$slew_sizing ne "0"} {
    ::eco_size_slew_drivers $block $slew_sizing $::env(REPORTS_DIR)/eco_slew.rpt
}
if {[info exists keep_nets]} {
    foreach name [dict keys $keep_nets] { [$block findNet $name] setDoNotTouch 0 }
    foreach name [dict keys $keep_cells] { [$block findInst $name] setDoNotTouch 0 }
}
foreach object $scope_held {
    $object setDoNotTouch 0
}
::eco_report "after repair"

# only new and changed cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $cells_before $name] master
        if {$master eq [[$inst getMaster] getName] && [lsearch -exact $moved_port_buffers $name] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

lassign [::eco_snapshot $block] cells_after nets_after
set touched_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set touched_cells $name 1
    }
}
set removed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
# With ECO_REROUTE = all every wire goes and detailed routing starts again from the guides. Routing only the
# touched nets stopped on run T8 with DRT-1231 (no access point) on the scan input of an untouched flop.
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {$reroute_all || ![dict exists $nets_before $name] \
        || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
# ECO_NEIGHBOUR_UM: the nets of every cell within that distance of a new or changed cell lose their wires too.
# Routing only the touched nets stopped on run E11's second step with DRT-1231 (no access point) at a pin of a
# cell beside them, whose own wires blocked the access that the changed cells had taken.
if {!$reroute_all && [info exists ::env(ECO_NEIGHBOUR_UM)] && $::env(ECO_NEIGHBOUR_UM) > 0} {
    set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach name [dict keys $touched_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set neighbours 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        incr rerouted
                        incr neighbours
                    }
                }
                break
            }
        }
    }
    puts "eco_repair: $neighbours nets of cells within $::env(ECO_NEIGHBOUR_UM) um of them lose their wires too"
}
puts "eco_repair: [dict size $touched_cells] cells new or changed, $removed removed, $rerouted nets to route again"
global_route -end_incremental
# Touched nets only: the guides of the incremental route above were made without the detailed router's access
# points and may miss some (DRT-1231; runs T8 and E11), and pin_access inside an incremental route takes every
# net's wire. So pin_access runs after it, and a second incremental route routes each unwired net again with
# the access points, the net marked by disconnecting and reconnecting one of its pins (as the partition's ECO
# stage does since run E13, flow/pss_search/eco_procs.tcl).
if {!$reroute_all && $rerouted > 0} {
    pin_access
    global_route -start_incremental
    set unwired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr unwired
    }
    global_route -end_incremental
    puts "eco_repair: $unwired unwired nets routed globally again with the access points"
}

# Antennas are repaired on the global routes first, because each repair after detailed routing costs another
# routing pass (a trial ECO on run T7 took three passes of 20 to 40 minutes).
# repair_antennas legalises its diodes with the detailed placer, which moves any cell that is free: in the
# partition's ECO run E8 it moved two clock-tree buffers. Every placed cell is locked around it.
proc ::eco_locked_repair_antennas {block args} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# With nothing touched there is nothing to route: the routed database is kept as it was read.
if {$rerouted > 0 || [dict size $touched_cells] > 0 || $removed > 0} {
    # With the untouched nets' wires in place, repair_antennas reads detailed routing and leaves global-route
    # wires on the unwired nets, on which detailed routing stops with DRT-1231 (run E13), so touched routes
    # get their antennas repaired only after detailed routing.
    if {$reroute_all} {
        ::eco_locked_repair_antennas $block -iterations 5
    }

    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        ::eco_locked_repair_antennas $block
        detailed_route {*}$route_args
    }
    set violations [detailed_route_num_drvs]
} else {
    puts "eco_repair: no cell or net changed; no routing"
    set violations 0
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco_repair: the design has unrouted nets"
}
if {$violations > 0} {
    error "eco_repair: $violations detailed-route violations remain"
}

# ECO_ROUTED_SLEW_CHECK = 1: the nets that this pass made or routed again have no extraction above, so the routed
# result is extracted as sign-off extracts it, with the kit's rules and each corner's capacitance unit (slow 1.12,
# typ 1, fast 0.88; flow/common/final_signoff_rc.tcl), and each pin then over its slew limit gets the next drive
# strength at its driver, which alone may move; the nets of the sized cells are routed again. The extraction
# runs in a session of its own on a copy of the database: a detailed route after an extraction in the same session
# starts from hundreds of thousands of violations.
proc ::eco_read_routed_extraction {} {
    set capacitance_units {slow 1.12 typ 1 fast 0.88}
    set copy_db $::env(RESULTS_DIR)/eco_routed.odb
    set source $::env(RESULTS_DIR)/eco_routed.spef
    set script $::env(RESULTS_DIR)/eco_routed_extract.tcl
    set log $::env(LOG_DIR)/5_4_eco_extract.log
    file delete -force $source
    write_db $copy_db
    set channel [open $script w]
    puts $channel "read_db $copy_db"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $channel "write_spef $source"
    close $channel
    if {[catch {exec [info nameofexecutable] -no_splash -no_init -exit $script >& $log} message]} {
        error "eco_repair: the extraction of the routed result failed ($log): $message"
    }
    if {![file exists $source]} {
        error "eco_repair: the extraction wrote no $source ($log)"
    }
    file delete $copy_db $script
    set channel [open $source]
    set spef [read $channel]
    close $channel
    foreach corner [sta::scenes] {
        if {![dict exists $capacitance_units $corner]} {
            error "eco_repair: no capacitance unit for corner $corner"
        }
        set copy $spef
        if {[regsub -line {^\*C_UNIT 1 PF$} $copy "*C_UNIT [dict get $capacitance_units $corner] PF" copy] != 1} {
            error "eco_repair: $source has no line '*C_UNIT 1 PF'"
        }
        set scaled $::env(RESULTS_DIR)/eco_routed_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel $copy
        close $channel
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    file delete $source
}
if {[info exists ::env(ECO_ROUTED_SLEW_CHECK)] && $::env(ECO_ROUTED_SLEW_CHECK)} {
    ::eco_read_routed_extraction
    ::eco_report "after the route, on its own extraction"
    global_route -start_incremental
    set sized [::eco_size_slew_drivers $block all $::env(REPORTS_DIR)/eco_routed_slew.rpt]
    if {[llength $sized] == 0} {
        global_route -end_incremental
        puts "eco_repair: no driver sized after the route"
    } else {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        set resized_nets 0
        foreach inst $sized {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr resized_nets
                }
            }
        }
        global_route -end_incremental
        pin_access
        global_route -start_incremental
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] == 0} {
                continue
            }
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
        }
        global_route -end_incremental
        puts "eco_repair: [llength $sized] cells sized after the route, $resized_nets nets to route again"
        detailed_route {*}$route_args
        for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
            ::eco_locked_repair_antennas $block
            detailed_route {*}$route_args
        }
        set violations [detailed_route_num_drvs]
        check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
        if {![design_is_routed]} {
            error "eco_repair: the design has unrouted nets after the sizing round"
        }
        if {$violations > 0} {
            error "eco_repair: $violations detailed-route violations remain after the sizing round"
        }
    }
}

filler_placement $::env(FILL_CELLS)

# global_connect skips dont_touch cells (ODB-0383), so cells held before the flow's last global_connect, such as
# the top's SRAM output buffers, have no supply nets until they are let go for it
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend held $inst
            break
        }
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    error "eco_repair: $open_supply supply pins on no net"
}
puts "eco_repair: supply pins of [llength $held] dont_touch cells connected"
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The stage keeps the base variant's SDC, as the flow's own fill step does.
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_repair: done"
