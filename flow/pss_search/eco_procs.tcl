# Procedures of the partition's ECO stage (eco_patch.tcl): a snapshot of cells and nets, legalisation of the
# new and changed cells alone, timing repair held to the changed paths, and routing of the touched nets.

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

# Cells that were there before and keep their master are locked, so that only new and resized cells move,
# except that cells within nudge_um of a new cell may make room for it. Cells on clock nets and antenna diodes
# stay locked even then, so that the clock tree keeps its places.
proc ::eco_legalize {block cells_before new_cells nudge_um} {
    set unit [$block getDbUnitsPerMicron]
    set reach [expr {int($nudge_um * $unit)}]
    set near [dict create]
    if {$reach > 0} {
        foreach cell $new_cells {
            lassign [$cell getLocation] x y
            dict lappend near [expr {$x / $reach}],[expr {$y / $reach}] [list $x $y]
        }
    }
    set locked {}
    set nudged 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] && ![::eco_may_nudge $inst $near $reach]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr nudged
        }
    }
    puts "eco_legalize: [llength $locked] cells locked, $nudged free to move"
    # New cells, and frozen cells that are resized or may move, keep a site free on either side, for their
    # pins' access from Metal2. In run E7 the padding of new cells alone left four markers that detailed
    # routing did not clear in iterations 16 to 27.
    set free_names [lmap cell $new_cells { $cell getName }]
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend free_names [$inst getName]
        }
    }
    set padded [get_cells $free_names]
    set_placement_padding -instances $padded -left $::env(ECO_PADDING_SITES) -right $::env(ECO_PADDING_SITES)
    detailed_placement
    set_placement_padding -instances $padded -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    ::eco_check_clock_cells $block $cells_before eco_legalize
}

# Every frozen cell on a clock net must keep its master, place and orientation. Sign-off's frozen clock_tree
# check failed run E8 on two clock buffers that moved by 2.88 um; they were in place before routing and had
# moved after it, when repair_antennas legalised its diodes with every cell free.
proc ::eco_check_clock_cells {block cells_before label} {
    set checked 0
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || ![::eco_on_clock $inst]} {
            continue
        }
        incr checked
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne [dict get $cells_before $name]} {
            lappend moved "$name ([dict get $cells_before $name] -> $now)"
        }
    }
    if {$checked == 0} {
        error "$label: no frozen cell on a clock net was found to check"
    }
    if {[llength $moved] > 0} {
        error "$label: [llength $moved] of $checked frozen cells on clock nets changed: [lrange $moved 0 9]"
    }
    puts "$label: all $checked frozen cells on clock nets kept their master and place"
}

# repair_antennas legalises its diodes with the detailed placer, which moves any cell that is free. Every
# placed cell is locked around it, so that only the diodes find places.
proc ::eco_repair_antennas {block cells_before label args} {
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
    ::eco_check_clock_cells $block $cells_before $label
}

# The partition's abstract (write_abstract_lef -bloat_occupied_layers) obstructs the block's bounding box on
# every layer that it uses, and the top's floorplan reads that LEF, so the ECO must not widen it. Run E8's
# whole-block route put a Metal2 wire at x = 3.36 um, west of every frozen shape (3.695 um), and its LEF
# differed. While the patch is routed, the die area is the frozen bounding box, which both routers keep to, and
# the die is set back before the database is written. Routing obstructions cannot serve: the block's bounding
# box grows with each one and does not shrink when it is destroyed.
proc ::eco_bbox {block} {
    set box [$block getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::eco_fence_routing {block frozen_bbox} {
    set die [$block getDieArea]
    set die_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    lassign $frozen_bbox fx1 fy1 fx2 fy2
    if {$fx1 < [lindex $die_area 0] || $fy1 < [lindex $die_area 1] || $fx2 > [lindex $die_area 2] || $fy2 > [lindex $die_area 3]} {
        error "eco_fence_routing: the frozen bounding box $frozen_bbox is not inside the die $die_area"
    }
    $block setDieArea [odb::Rect eco_fence $fx1 $fy1 $fx2 $fy2]
    puts "eco_fence_routing: die area $die_area held at the frozen bounding box $frozen_bbox while routing"
    return $die_area
}

proc ::eco_unfence_routing {block die_area frozen_bbox label} {
    $block setDieArea [odb::Rect eco_die {*}$die_area]
    set now [::eco_bbox $block]
    if {$now ne $frozen_bbox} {
        puts "$label: the bounding box is $now, the frozen one $frozen_bbox (the abstract will differ)"
    } else {
        puts "$label: the bounding box equals the frozen one, $frozen_bbox"
    }
}

proc ::eco_may_nudge {inst near reach} {
    if {$reach == 0 || [string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
        return 0
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set close 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $near $key]} {
                continue
            }
            foreach point [dict get $near $key] {
                lassign $point new_x new_y
                if {abs($new_x - $x) <= $reach && abs($new_y - $y) <= $reach} {
                    set close 1
                }
            }
        }
    }
    return [expr {$close && ![::eco_on_clock $inst]}]
}

proc ::eco_on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# the number of signal and clock nets that have a wire
proc ::eco_wired_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# Global routes with the detailed router's access points for the nets that have no wire, keeping every other
# net's wire. The incremental global route that the patch ran has ended without access points (had pin_access
# run inside it, its end would have taken the wire from every net), so its guides may miss a pin's access
# point, and detailed routing stops with DRT-1231 (run E13's first try: five frozen a22oi_1 A1 pins on nets
# whose driver the repair resized). The access points are computed now, and each unwired net is routed
# globally again in a second incremental route, marked by disconnecting and reconnecting one of its pins.
# Returns the number of nets so routed.
proc ::eco_guides_with_access {block} {
    pin_access
    global_route -start_incremental
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
        incr count
    }
    global_route -end_incremental
    return $count
}

# Wires go from every net whose pins changed, or whose cells are new, moved or resized. Returns the counts.
proc ::eco_unroute_touched {block cells_before nets_before} {
    lassign [::eco_snapshot $block] cells_after nets_after
    set touched_cells {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set touched_cells $name 1
        }
    }
    set removed 0
    foreach name [dict keys $cells_before] {
        if {![dict exists $cells_after $name]} {
            incr removed
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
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
    return [list [dict size $touched_cells] $removed $rerouted]
}

# Antennas are repaired on the global routes first, because each repair after detailed routing costs another
# routing pass. ECO_REROUTE chooses how the patch is routed:
#   touched: only the nets whose pins changed, in passes of ECO_ROUTE_ITERATIONS, then up to
#            ECO_MARKER_ROUNDS rounds in which the nets at the markers left lose their wires; if markers
#            still remain, the whole block is routed again as for 'all'.
#   all:     every signal and clock wire is destroyed, the block is routed globally again with the
#            partition's layer adjustments, and detailed routing runs to the end from those guides.
# Runs E2 to E6 meant to route the touched nets alone, and each stalled at two to seven Metal2 markers
# between a write-clock leaf of energy_comb (non-default spacing) and the nets of cells beside it, for hours.
# In fact they routed every net: global_route -end_incremental after pin_access leaves no net with a wire
# (46,756 of 46,757 nets have wires on the frozen database, none afterwards; without pin_access all keep
# them), so each capped pass was a whole-block detailed route. Runs E8 to E12 routed the whole block to the
# end ('all'), which lengthened frozen wires on the changed paths. Since run E13, 'touched' ends the incremental
# global route before pin_access and routes the unwired nets globally again with the access points
# (eco_patch.tcl, ::eco_guides_with_access), so that only they are routed and every other wire is kept.
proc ::eco_detailed_route {block label} {
    set report $::env(REPORTS_DIR)/${label}_route_drc.rpt
    set mode $::env(ECO_REROUTE)
    if {$mode ni {touched all}} {
        error "$label: ECO_REROUTE is '$mode', not touched or all"
    }
    # the placed patch before routing, for inspection of a route that does not end clean
    write_db $::env(RESULTS_DIR)/${label}_before_route.odb
    # The touched nets are routed on the die as it is: their guides were made on its global-route grid, and
    # the fence below moves that grid's origin by the frozen bounding box's offset (3.695 um), after which the
    # guides missed access points and detailed routing stopped with DRT-1231 (run E13's second try). The
    # abstract fit check (make pss_search-eco-views) fails if a touched net's wire leaves the frozen box.
    set die [$block getDieArea]
    set die_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$mode eq "touched"} {
        # No antenna repair before the route here: with the untouched nets' wires in place, repair_antennas
        # reads detailed routing and left global-route wires on the unwired nets (753 of 771 on run E13's
        # patch), on which detailed routing stopped with DRT-1231. The rounds after detailed routing repair
        # antennas.
        check_placement -verbose
        set route_args [list -output_drc $report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
        detailed_route {*}$route_args
        for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS) && [detailed_route_num_drvs] > 0} {incr round} {
            global_route -start_incremental
            set nets [::eco_unroute_markers $block $report]
            puts "$label: [detailed_route_num_drvs] markers left, $nets nets routed again (round $round)"
            global_route -end_incremental
            detailed_route {*}$route_args
        }
        if {[detailed_route_num_drvs] > 0} {
            puts "$label: [detailed_route_num_drvs] markers left after the touched nets; the block is routed again"
            set mode all
        }
    }
    if {$mode eq "all"} {
        set die_area [::eco_fence_routing $block $::eco_frozen_bbox]
        set count 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
        puts "$label: the wires of $count nets destroyed; global and detailed routing of the whole block"
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.15
        set_global_routing_layer_adjustment Metal4 0.15
        set_routing_layers -signal Metal2-Metal4
        global_route -congestion_iterations 30 -verbose
        ::eco_grt_repair $block $label
        ::eco_repair_antennas $block $::eco_cells_before $label -iterations 5
        set route_args [list -output_drc $report -verbose 1 -drc_report_iter_step 4]
        detailed_route {*}$route_args
    }
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        ::eco_repair_antennas $block $::eco_cells_before $label
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log
    ::eco_unfence_routing $block $die_area $::eco_frozen_bbox $label

    # A failed route is kept for inspection before the stage stops.
    set violations [detailed_route_num_drvs]
    if {![design_is_routed] || $violations > 0} {
        write_db $::env(RESULTS_DIR)/${label}_failed.odb
    }
    if {![design_is_routed]} {
        error "$label: the design has unrouted nets"
    }
    if {$violations > 0} {
        error "$label: $violations detailed-route violations remain"
    }
}

# Repair on the block's new global routes, before detailed routing ('all' only). Run E11's repair read placement
# estimates: its changed paths ended at +0.18 ns there (net of a 0.45 ns endpoint margin), and sign-off's
# extraction of the routed block gave -0.170 ns on 8 endpoints, and 327.8 fF at first_j, a frozen register
# output whose wire the whole-block route had lengthened. On the frozen partition (run P5) the global-route
# estimate was 0.04 ns below sign-off's slack, the placement estimate 0.19 ns above it. So the global routes are
# estimated (with sign-off's capacitance scale, ihp_signoff_rc.tcl), capacitance is repaired on the nets over
# ECO_GRT_MAX_CAP_PF alone (sign-off allows 300 fF), and setup and hold on the changed paths alone, with
# ECO_GRT_ENDPOINT_MARGIN more setup uncertainty at the registers that the patch reaches. The changed nets are
# routed globally again after each legalisation, as the flow's own global-route stage does.
proc ::eco_grt_repair {block label} {
    if {$::env(ECO_GRT_ROUNDS) eq "" && $::env(ECO_GRT_MAX_CAP_PF) eq ""} {
        puts "$label: no repair on the global routes (ECO_GRT_ROUNDS and ECO_GRT_MAX_CAP_PF are empty)"
        return
    }
    estimate_parasitics -global_routing
    set_clock_uncertainty -setup [expr {$::eco_base_uncertainty + $::env(ECO_GRT_ENDPOINT_MARGIN)}] $::eco_margin_clock_pins
    puts "$label: $::env(ECO_GRT_ENDPOINT_MARGIN) ns more setup uncertainty at [llength $::eco_margin_clock_pins]\
        registers on the changed paths on global routes (the reports below include it)"
    ::eco_report_paths "global route, before repair" $::eco_new_cells
    if {$::env(ECO_GRT_MAX_CAP_PF) ne ""} {
        ::eco_repair_capacitance $block $label $::env(ECO_GRT_MAX_CAP_PF)
        ::eco_report_paths "global route, after the capacitance repair" $::eco_new_cells
    }
    foreach moves $::env(ECO_GRT_ROUNDS) {
        set held [::eco_hold_unchanged $block $::eco_new_cells]
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $moves -verbose
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        ::eco_release $held
        ::eco_grt_legalize $block
        ::eco_report_paths "global route, after repair ($moves)" $::eco_new_cells
    }
}

# Capacitance over limit_pf is repaired on those nets alone: their drivers and loads are free and every other
# cell and net is held (a held load stops any buffer on its net, RSZ-3006). A first try (run E12, killed) ran repair_design on the whole block: it buffered 66 nets
# of the frozen partition for fanout (9 or 10 loads against 8), which sign-off does not judge, and after their
# legalisation the changed paths went from -0.27 to -0.88 ns in the global-route estimate.
proc ::eco_repair_capacitance {block label limit_pf} {
    set_max_capacitance $limit_pf [current_design]
    set report $::env(REPORTS_DIR)/${label}_grt_capacitance.rpt
    report_check_types -max_capacitance -violators -digits 4 > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set free [dict create]
    set free_nets [dict create]
    set count 0
    foreach line $lines {
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit cap slack]} {
            if {[regexp {VIOLATED} $line]} {
                error "$label: unparsed line in $report: $line"
            }
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
        if {[llength $pin] != 1} {
            puts "$label: warning: $name drives $cap pF (at most $limit_pf pF) and is not a cell pin; not repaired"
            continue
        }
        incr count
        puts "$label: $name drives $cap pF (at most $limit_pf pF on the global routes)"
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        dict set free_nets [$net getName] 1
        foreach other [$net getITerms] {
            dict set free [[$other getInst] getName] 1
        }
    }
    if {$count == 0} {
        puts "$label: no pin over $limit_pf pF on the global routes"
        return
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set before [llength [$block getInsts]]
    repair_design -verbose
    ::eco_release $held
    # A frozen register or clock-tree cell keeps its master (::eco_check_clock_cells): a resize of one is undone,
    # and the buffers that the repair put on its net stay.
    set db [ord::get_db]
    set undone 0
    foreach name [dict keys $free] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [::eco_on_clock $inst] && [dict exists $::eco_cells_before $name]} {
            set master [lindex [dict get $::eco_cells_before $name] 0]
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [$db findMaster $master]
                incr undone
            }
        }
    }
    puts "$label: $undone resizes of cells on clock nets undone"
    puts "$label: $count pins over $limit_pf pF; repair_design on their nets added\
        [expr {[llength [$block getInsts]] - $before}] cells"
    ::eco_grt_legalize $block
    report_check_types -max_capacitance -violators
}

# legalises the new and changed cells and routes their nets globally again
proc ::eco_grt_legalize {block} {
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_cells_before [$inst getName]]} {
            lappend added $inst
        }
    }
    global_route -start_incremental
    ::eco_legalize $block $::eco_cells_before $added $::env(ECO_NUDGE_UM)
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_grt_repair_congestion.rpt
    estimate_parasitics -global_routing
}

proc ::eco_unroute_markers {block report} {
    set unit [$block getDbUnitsPerMicron]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
            dict set names $name 1
        }
    }
    set named $names
    # cells within 2 um of a marker
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        set left [expr {($x1 - 2) * $unit}]
        set bottom [expr {($y1 - 2) * $unit}]
        set right [expr {($x2 + 2) * $unit}]
        set top [expr {($y2 + 2) * $unit}]
        foreach inst [$block getInsts] {
            set bounds [$inst getBBox]
            if {[$bounds xMax] < $left || [$bounds xMin] > $right || [$bounds yMax] < $bottom || [$bounds yMin] > $top} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set names [$net getName] 1
                }
            }
        }
    }
    # A clock net is routed again only if a marker names it. In run E2 a resized mux gate of energy_comb had
    # its pins under a leaf of a write clock, whose wider spacing no route of the gate's own nets could meet.
    set count 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ([$net getSigType] eq "CLOCK" && ![dict exists $named $name])} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# The changed paths run through the new cells: their fan-in from the registers that feed them and their
# fan-out to the registers they reach. Every other cell and net is dont_touch, and so is every cell on a clock
# net, so that the repair keeps to those paths and leaves the clock tree as built. Returns what it held.
proc ::eco_hold_unchanged {block new_cells} {
    set pins [get_pins -of_objects [get_cells [lmap cell $new_cells { $cell getName }]]]
    set changed [dict create]
    # Timing and the database escape brackets in names differently, so names are compared without them.
    foreach cell [concat [get_fanin -to $pins -flat -only_cells] [get_fanout -from $pins -flat -only_cells]] {
        dict set changed [string map {\\ ""} [get_full_name $cell]] 1
    }
    foreach cell $new_cells {
        dict set changed [string map {\\ ""} [$cell getName]] 1
    }
    # Cells within ECO_CLOCK_KEEPOFF_UM of a clock-tree buffer are held too: in run E2 a resized mux gate of
    # energy_comb had its pins under a write-clock leaf, whose non-default spacing no route of the gate's
    # own nets could meet.
    set unit [$block getDbUnitsPerMicron]
    set keepoff [expr {int($::env(ECO_CLOCK_KEEPOFF_UM) * $unit)}]
    set bin [expr {20 * $unit}]
    set clock_cells [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set box [$inst getBBox]
                dict lappend clock_cells [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    set new_names [dict create]
    foreach cell $new_cells {
        dict set new_names [$cell getName] 1
    }
    set beside_clock 0
    set held {}
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        set free [expr {[dict exists $changed [string map {\\ ""} [$inst getName]]] && ![::eco_on_clock $inst]}]
        if {$free && ![dict exists $new_names [$inst getName]] && $keepoff > 0} {
            set box [$inst getBBox]
            set bx [expr {[$box xMin] / $bin}]
            set by [expr {[$box yMin] / $bin}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [expr {$bx + $dx}],[expr {$by + $dy}]
                    if {![dict exists $clock_cells $key]} {
                        continue
                    }
                    foreach other [dict get $clock_cells $key] {
                        lassign $other x1 y1 x2 y2
                        if {[$box xMax] + $keepoff > $x1 && [$box xMin] - $keepoff < $x2 &&
                            [$box yMax] + $keepoff > $y1 && [$box yMin] - $keepoff < $y2} {
                            set free 0
                        }
                    }
                }
            }
            if {!$free} {
                incr beside_clock
            }
        }
        if {$free} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set free_nets [[$iterm getNet] getName] 1
                }
            }
        } elseif {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set cells [llength $held]
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "eco_hold_unchanged: [dict size $changed] cells on the changed paths, $beside_clock of them held beside\
        the clock tree; $cells cells and [expr {[llength $held] - $cells}] nets held"
    return $held
}

proc ::eco_release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

proc ::eco_report_paths {label new_cells} {
    set outputs [get_pins -of_objects [get_cells [lmap cell $new_cells { $cell getName }]] -filter "direction == output"]
    puts "eco_report_paths: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -through $outputs -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -through $outputs -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Each new cell on a changed path that misses (with the endpoint margin) is placed at the mean of its
# neighbours along those paths, the cell before it and the cell after it, so that the chain runs straight. The
# pin-centroid placement above weighs every pin alike, and on run E13 the saturation chain zig-zagged over
# about 600 um (sign-off's worst path, runs/e2_partition_eco.rst, E14).
proc ::eco_straighten_paths {block new_cells path_count} {
    set names [dict create]
    foreach cell $new_cells {
        dict set names [$cell getName] $cell
    }
    set outputs [get_pins -of_objects [get_cells [dict keys $names]] -filter "direction == output"]
    sta::redirect_string_begin
    report_checks -path_delay max -through $outputs -group_path_count $path_count -endpoint_path_count 1 \
        -slack_max 0 -format full
    set text [sta::redirect_string_end]
    set targets [dict create]
    set paths 0
    foreach report [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
        incr paths
        set chain {}
        foreach line [split $report "\n"] {
            if {[regexp {[\^v] (\S+)/[A-Za-z0-9_]+ \((sg13g2_\w+)\)} $line -> inst_name]} {
                if {[lindex $chain end] ne $inst_name} {
                    lappend chain $inst_name
                }
            }
        }
        for {set index 1} {$index < [llength $chain] - 1} {incr index} {
            set name [lindex $chain $index]
            if {![dict exists $names $name]} {
                continue
            }
            foreach neighbour [list [lindex $chain [expr {$index - 1}]] [lindex $chain [expr {$index + 1}]]] {
                set inst [$block findInst $neighbour]
                if {$inst ne "NULL"} {
                    dict lappend targets $name [$inst getLocation]
                }
            }
        }
    }
    set moved 0
    dict for {name places} $targets {
        set x 0
        set y 0
        foreach place $places {
            incr x [lindex $place 0]
            incr y [lindex $place 1]
        }
        [dict get $names $name] setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
        incr moved
    }
    puts "eco_straighten_paths: $paths failing paths, $moved new cells placed between their neighbours on them"
    return $moved
}
