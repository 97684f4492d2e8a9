# Second routing stage of the partition ECO, run only when eco_patch.tcl's detailed route ended with markers
# (it then writes eco_patch_failed.odb and stops). In runs E6 and E8 every marker left stood between a clock net
# with the tree's non-default rule (wider spacing) and a pin or wire beside it, in the register files of
# energy_comb, and detailed routing did not clear them in its later iterations. This stage drops the
# non-default rule from the clock nets that the markers name, and only those, removes the wires of every net
# that a marker names, and routes again from the saved guides. It stops if a marker names no such clock net,
# or if markers remain.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_patch_failed.odb eco_in.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
# the frozen bounding box that eco_patch.tcl wrote, and the frozen cells, for the fence and the clock check
set channel [open $::env(RESULTS_DIR)/eco_frozen_bbox.txt]
set ::eco_frozen_bbox [string trim [read $channel]]
close $channel
if {[llength $::eco_frozen_bbox] != 4} {
    error "eco_reroute: eco_frozen_bbox.txt holds '$::eco_frozen_bbox', not four numbers"
}
set ::eco_cells_before [dict create]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(RESULTS_DIR)/eco_in.odb
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
    dict set ::eco_cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $frozen_db

set report $::env(REPORTS_DIR)/eco_patch_route_drc.rpt
if {![file exists $report]} {
    error "eco_reroute: no marker report $report"
}
set channel [open $report]
set text [read $channel]
close $channel

set names [dict create]
set markers 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr markers
    foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set names $name 1
    }
}
if {$markers == 0} {
    error "eco_reroute: the marker report names no marker"
}
set relaxed {}
set cleared 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_reroute: the marker report names $name, which the database does not hold"
    }
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        puts "eco_reroute: $name loses its non-default rule [[$net getNonDefaultRule] getName]"
        $net setNonDefaultRule NULL
        lappend relaxed $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
if {[llength $relaxed] == 0} {
    error "eco_reroute: $markers markers, none on a clock net with a non-default rule"
}
puts "eco_reroute: $markers markers on [dict size $names] nets; [llength $relaxed] clock nets relaxed, $cleared wires removed"

set die_area [::eco_fence_routing $block $::eco_frozen_bbox]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_reroute_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    ::eco_repair_antennas $block $::eco_cells_before eco_reroute
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_reroute_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_reroute_antennas.log
::eco_unfence_routing $block $die_area $::eco_frozen_bbox eco_reroute
set violations [detailed_route_num_drvs]
if {![design_is_routed] || $violations > 0} {
    write_db $::env(RESULTS_DIR)/eco_reroute_failed.odb
    error "eco_reroute: $violations detailed-route violations remain, or nets are unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_patch: done (after eco_reroute)"
