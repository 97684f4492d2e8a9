# Each PSS's register file entries and sum_value take update = first_k ? energy : sum_next. The saturating sum
# is update | saturate on every bit, where saturate is the carry out of the old sum plus the energy while
# first_k is low. energy_saturate computes saturate beside the frozen adder, from the nets that eco_taps.py
# found, so that each path to the registers gains only the OR at the driver of update.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(ECO_TAPS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix u_energy/eco_
set pss_count 3
set sum_width 18

# the frozen bounding box, which the abstract obstructs, before anything changes
set ::eco_frozen_bbox [::eco_bbox $block]
set channel [open $::env(RESULTS_DIR)/eco_frozen_bbox.txt w]
puts $channel $::eco_frozen_bbox
close $channel
remove_fillers
lassign [::eco_snapshot $block] cells_before nets_before
set ::eco_cells_before $cells_before
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_patch: no net $name"
    }
    return $net
}

set new_cells {}
proc add_cell {master name pins} {
    set lib_cell [$::db findMaster $master]
    if {$lib_cell eq "NULL"} {
        error "eco_patch: no cell $master"
    }
    set cell [odb::dbInst_create $::block $lib_cell "$::prefix$name"]
    if {$cell eq "NULL"} {
        error "eco_patch: cannot create $::prefix$name"
    }
    dict for {pin net} $pins {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_patch: $master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::new_cells $cell
    return $cell
}
proc add_net {name} {
    set net [odb::dbNet_create $::block "$::prefix$name"]
    if {$net eq "NULL"} {
        error "eco_patch: cannot create net $::prefix$name"
    }
    return $net
}

# Each cell goes to the mean of the placed pins on its nets. Cells that see only other new cells wait for a
# later pass.
proc place_at_pins {cells} {
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach cell $cells {
            set x 0
            set y 0
            set count 0
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} {
                        continue
                    }
                    lassign [$inst getLocation] other_x other_y
                    incr x $other_x
                    incr y $other_y
                    incr count
                }
            }
            if {$count > 0} {
                $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
                $cell setPlacementStatus PLACED
            }
        }
    }
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} {
            error "eco_patch: [$cell getName] has no placed neighbour"
        }
    }
}

# energy_saturate, cell by cell from its mapped netlist
set channel [open $::env(ECO_PATCH_NETLIST)]
set netlist [read $channel]
close $channel
# Each old sum reaches energy_saturate through a buffer beside its driver, so that the frozen adder sees one
# more input pin there and none of the wire to the new cells.
# first_k drives seven loads in the frozen netlist; energy_saturate's three more broke the fanout limit of 8
# in run E8's sign-off, so they hang on a buffer beside the register.
set first_k_net [find_net $eco_first_k]
set first_k_buffered [add_net "first_k_buffered"]
set first_k_buffer [add_cell sg13g2_buf_2 "first_k_buffer" [dict create A $first_k_net X $first_k_buffered]]
foreach iterm [$first_k_net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $first_k_buffer} {
        $first_k_buffer setLocation {*}[[$iterm getInst] getLocation]
        $first_k_buffer setPlacementStatus PLACED
    }
}
if {[$first_k_buffer getPlacementStatus] ne "PLACED"} {
    error "eco_patch: $eco_first_k has no placed driver"
}
set ports [dict create first_k $first_k_buffered]
dict for {pss bits} $eco_old_sums {
    dict for {bit tap} $bits {
        set out [add_net "old_sum_${pss}_$bit"]
        set tap_net [find_net [lindex $tap 0]]
        set buffer [add_cell sg13g2_buf_1 "old_sum_${pss}_${bit}_buffer" [dict create A $tap_net X $out]]
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isOutputSignal]} {
                $buffer setLocation {*}[[$iterm getInst] getLocation]
                $buffer setPlacementStatus PLACED
            }
        }
        dict set ports "old_tap\[[expr {$pss * $sum_width + $bit}]\]" $out
    }
}
dict for {pss bits} $eco_energy {
    dict for {bit name} $bits {
        dict set ports "energy\[[expr {$pss * ($sum_width - 1) + $bit}]\]" [find_net $name]
    }
}
set aliases [dict create]
foreach {match left right} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $netlist] {
    dict set aliases $left $right
}
set patch_nets [dict create]
proc patch_net {name} {
    while {[dict exists $::aliases $name]} {
        set name [dict get $::aliases $name]
    }
    if {[dict exists $::ports $name]} {
        return [dict get $::ports $name]
    }
    if {[regexp {^\d+'} $name]} {
        error "eco_patch: energy_saturate has a constant ($name)"
    }
    if {![dict exists $::patch_nets $name]} {
        dict set ::patch_nets $name [add_net "saturate_[string map {\\ "" _ "" [ "_" ] ""} $name]"]
    }
    return [dict get $::patch_nets $name]
}
set patch_cells {}
foreach {match master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
    set pins [dict create]
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [patch_net [string trim $net]]
    }
    lappend patch_cells [add_cell $master "saturate_cell[string map {\\ "" _ ""} $name]" $pins]
}
if {[llength $patch_cells] == 0} {
    error "eco_patch: no cells in $::env(ECO_PATCH_NETLIST)"
}
place_at_pins $patch_cells

# An OR at every driver of update, as a NOR and an inverter, so that the inverter can be sized to the loads
# that the driver had.
set or_gates [dict create]
set count 0
dict for {pss bits} $eco_roots {
    dict for {bit roots} $bits {
        foreach root $roots {
            set inverted [add_net "update_${pss}_${bit}_${count}_n"]
            set out [add_net "update_${pss}_${bit}_$count"]
            set gate [add_cell sg13g2_nor2_2 "update_${pss}_${bit}_${count}_nor" [dict create A [find_net $root] Y $inverted]]
            set inverter [add_cell sg13g2_inv_4 "update_${pss}_${bit}_${count}_inv" [dict create A $inverted Y $out]]
            foreach load [dict get $eco_branches $root] {
                lassign $load inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "eco_patch: no cell $inst_name"
                }
                [$inst findITerm $pin] connect $out
            }
            place_at_pins [list $inverter $gate]
            dict lappend or_gates $pss $gate
            incr count
        }
    }
}

# saturate to the OR gates: a trunk buffer, then one buffer for each six gates in order of x
for {set pss 0} {$pss < $pss_count} {incr pss} {
    set trunk [add_net "saturate_${pss}_trunk"]
    set trunk_buffer [add_cell sg13g2_buf_8 "saturate_${pss}_trunk_buffer" [dict create A [patch_net "saturate\[$pss\]"] X $trunk]]
    set loads [lmap gate [dict get $or_gates $pss] { list [$gate findITerm B] [lindex [$gate getLocation] 0] }]
    set loads [lsort -integer -index 1 $loads]
    set buffers {}
    for {set start 0} {$start < [llength $loads]} {incr start 6} {
        set group [expr {$start / 6}]
        set net [add_net "saturate_${pss}_$group"]
        lappend buffers [add_cell sg13g2_buf_4 "saturate_${pss}_buffer_$group" [dict create A $trunk X $net]]
        foreach load [lrange $loads $start [expr {$start + 5}]] {
            [lindex $load 0] connect $net
        }
    }
    place_at_pins $buffers
    place_at_pins [list $trunk_buffer]
}
place_at_pins $patch_cells

foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            error "eco_patch: [$cell getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
puts "eco_patch: [llength $new_cells] cells added, [llength $patch_cells] of them energy_saturate's, $count OR gates"

set channel [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach cell $new_cells {
    puts $channel [$cell getName]
}
close $channel

# placement
global_connect
::eco_legalize $block $cells_before $new_cells $::env(ECO_NUDGE_UM)

# Timing repair on the changed paths, by sizing and pin swaps. Buffers that the repair added in trials formed
# chains of sg13g2_buf_1 that lay on other changed paths once legalised.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The repair reads placement estimates, which on run E8's worst path gave +0.013 ns where sign-off's extraction
# of the routed patch gave -0.363 ns. The registers that the changed paths reach therefore get
# ECO_ENDPOINT_MARGIN more setup uncertainty during the repair, and no other endpoint does: with the margin on
# every endpoint (run E9), repair_timing spent its passes on a frozen clock-gate enable in u_reference that it
# was not allowed to change, and the changed paths ended at +0.16 ns in the estimate.
set channel [open $::env(BLOCK_SDC)]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $sdc_text -> base_uncertainty]} {
    error "eco_patch: no setup uncertainty in $::env(BLOCK_SDC)"
}
set new_outputs [get_pins -of_objects [get_cells [lmap cell $new_cells { $cell getName }]] -filter "direction == output"]
set margin_clock_pins {}
foreach endpoint [get_fanout -from $new_outputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $endpoint]
    # antenna diodes end nets without being timing endpoints
    if {[string match sg13g2_antennanp* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin] == 0} {
        error "eco_patch: endpoint [get_full_name $endpoint] has no CLK pin"
    }
    lappend margin_clock_pins {*}$clock_pin
}
set margin_clock_pins [lsort -unique $margin_clock_pins]
if {[llength $margin_clock_pins] == 0} {
    error "eco_patch: the new cells reach no register"
}
set ::eco_base_uncertainty $base_uncertainty
set ::eco_margin_clock_pins $margin_clock_pins
set ::eco_new_cells $new_cells
set_clock_uncertainty -setup [expr {$base_uncertainty + $::env(ECO_ENDPOINT_MARGIN)}] $margin_clock_pins
puts "eco_patch: $::env(ECO_ENDPOINT_MARGIN) ns more setup uncertainty at [llength $margin_clock_pins] registers\
    on the changed paths (the reports below include it)"
::eco_report_paths "before repair" $new_cells

# straighten the failing changed paths
for {set round 0} {$round < $::env(ECO_STRAIGHTEN_ROUNDS)} {incr round} {
    if {[::eco_straighten_paths $block $new_cells $::env(ECO_STRAIGHTEN_PATHS)] == 0} {
        break
    }
    ::eco_legalize $block $cells_before $new_cells $::env(ECO_NUDGE_UM)
    estimate_parasitics -placement
    ::eco_report_paths "after straightening, round [expr {$round + 1}]" $new_cells
}

foreach moves $::env(ECO_REPAIR_ROUNDS) {
    set held [::eco_hold_unchanged $block $new_cells]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $moves -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    ::eco_release $held
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            lappend added $inst
        }
    }
    ::eco_legalize $block $cells_before $added $::env(ECO_NUDGE_UM)
    estimate_parasitics -placement
    ::eco_report_paths "after repair ($moves)" $new_cells
}

# routing of the touched nets
lassign [::eco_unroute_touched $block $cells_before $nets_before] touched removed rerouted
puts "eco_patch: $touched cells new or changed, $removed removed, $rerouted nets to route again"
# 'all': the global router takes the detailed router's access points only if they are computed first. Without
# them its guides missed some pins' access points, and detailed routing stopped with DRT-1231. But
# global_route -end_incremental after pin_access leaves no net with a wire, so 'touched' ends the incremental
# global route first, which keeps every untouched net's wire, then computes the access points and routes the
# unwired nets globally again with them.
if {$::env(ECO_REROUTE) eq "touched"} {
    global_route -end_incremental
    puts "eco_patch: [::eco_guides_with_access $block] unwired nets routed globally again with the access points"
} else {
    pin_access
    global_route -end_incremental
}
puts "eco_patch: [::eco_wired_nets $block] signal nets with wires before detailed routing"
::eco_detailed_route $block eco_patch

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The stage keeps the frozen SDC, as the flow's own fill step does.
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_patch: done"
