# One view a session. With several corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the top.
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
if {$view ne "lef" && ![dict exists $cell_libs $view]} {
    error "write_views: unknown view $view"
}
foreach file [list $source.odb $source.sdc] {
    if {![file exists $file]} {
        error "write_views: no $file"
    }
}

# abstract
if {$view eq "lef"} {
    read_db $source.odb
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "write_views: $out/$design.lef from [file tail $source].odb"
    exit
}

# write_timing_model counts a driving cell on the clock port into every arc of the view.
set channel [open $source.sdc]
set sdc [read $channel]
close $channel
if {[regexp -line {^set_driving_cell .*get_ports \{?clk\}?\]} $sdc]} {
    error "write_views: $source.sdc drives the clock port"
}

# timing view, with the macros' views of the same corner for a level that holds macros
read_liberty $platform/lib/[dict get $cell_libs $view]
if {[info exists ::env(VIEW_LIBS)]} {
    foreach lib $::env(VIEW_LIBS) {
        if {![file exists $lib]} {
            error "write_views: no $lib"
        }
        read_liberty $lib
    }
}
read_db $source.odb
read_sdc $source.sdc
source $platform/setRC.tcl

# Sign-off extracts once with the kit's rules and writes the slow corner's SPEF with *C_UNIT 1.12 PF and the
# fast corner's with 0.88 PF (as flow/common/ihp_signoff_rc.tcl says). The flow's SPEF has 1 PF, so a view
# written from it gave the partition's slow paths 12% less capacitance than sign-off and flat timing: the
# crossing from u_search0's peak_valid into the top met in the top's sign-off and missed by 0.223 ns flat
# (runs/g1_extraction_gap.rst). Each view reads a copy with its corner's unit.
set capacitance_units {slow 1.12 typ 1 fast 0.88}
regexp {^(\d)} [file tail $source] -> stage
if {$stage >= 6} {
    if {![file exists $source.spef]} {
        error "write_views: no $source.spef"
    }
    set channel [open $source.spef]
    set spef [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT [dict get $capacitance_units $view] PF" spef] != 1} {
        error "write_views: $source.spef has no line '*C_UNIT 1 PF'"
    }
    set scaled $out/${design}_$view.spef
    set channel [open $scaled w]
    puts -nonewline $channel $spef
    close $channel
    unset spef
    read_spef $scaled
    file delete $scaled
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# The view holds the tree's insertion delay, so the source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
puts "write_views: $out/${design}_$view.lib from [file tail $source].odb"
