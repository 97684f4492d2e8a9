# Stage-by-stage reading of one path on sign-off's layout and extraction, with each cell's place and size
# and the span of each net it drives. Run with openroad -exit; inputs from the environment:
#   PATH_LIBS     Liberty files of the corner
#   PATH_ODB      sign-off's layout/final.odb
#   PATH_SPEF     sign-off's parasitics of the corner
#   PATH_SDC      the level's SDC, read with SIGNOFF_MODE and SIGNOFF_CORNER as sign-off reads it
#   PATH_MODE, PATH_CORNER
#   PATH_FROM, PATH_TO  start and end pins; PATH_TO alone takes the worst path to that pin, and 'worst'
#                       the worst path of the design
#   PATH_OUT      report file
foreach name {PATH_LIBS PATH_ODB PATH_SPEF PATH_SDC PATH_MODE PATH_CORNER PATH_TO PATH_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_stages: $name is not set"
    }
}
foreach file [concat $::env(PATH_LIBS) [list $::env(PATH_ODB) $::env(PATH_SPEF) $::env(PATH_SDC)]] {
    if {![file exists $file]} {
        error "path_stages: no $file"
    }
}

suppress_message STA 1212
foreach liberty $::env(PATH_LIBS) {
    read_liberty $liberty
}
read_db $::env(PATH_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATH_SPEF)] 1]
read_spef $::env(PATH_SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(PATH_MODE)
set ::SIGNOFF_CORNER $::env(PATH_CORNER)
set ::env(SIGNOFF_MODE) $::env(PATH_MODE)
set ::env(SIGNOFF_CORNER) $::env(PATH_CORNER)
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

set endpoints [expr {$::env(PATH_TO) eq "worst" ? {} : [list -to [get_pins $::env(PATH_TO)]]}]
if {[info exists ::env(PATH_FROM)] && $::env(PATH_FROM) ne ""} {
    set endpoints [concat [list -from [get_pins $::env(PATH_FROM)]] $endpoints]
}

# span of each net's pins, by cell origin
set block [ord::get_db_block]
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set units [[$net getBlock] getDbUnitsPerMicron]
    set dx [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}]
    set dy [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    return [format "pins span %.0f x %.0f um" $dx $dy]
}

set channel [open $::env(PATH_OUT) w]
puts $channel "path_stages: $::env(PATH_MODE) $::env(PATH_CORNER), $::env(PATH_ODB)"
close $channel
report_checks {*}$endpoints -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 3 >> $::env(PATH_OUT)

# the data path's cells, in the report's order, from its pin lines
set channel [open $::env(PATH_OUT)]
set text [read $channel]
close $channel
set data [string range $text [string first "data arrival time" $text] end]
set launch [string range $text 0 [string first "data arrival time" $text]]
set channel [open $::env(PATH_OUT) a]
puts $channel "\ncells and nets of the data path"
set seen {}
set units [$block getDbUnitsPerMicron]
foreach line [split $launch "\n"] {
    if {![regexp {[\^v] (\S+)/[A-Za-z0-9_]+ \((\S+)\)} $line -> inst_name master]} {
        continue
    }
    set db_inst [$block findInst $inst_name]
    if {$db_inst eq "NULL" || [dict exists $seen $inst_name] || [regexp {^(clkbuf|delaybuf)} $inst_name]} {
        continue
    }
    dict set seen $inst_name 1
    lassign [$db_inst getLocation] x y
    set entry [format "%-58s %-18s at %7.1f %6.1f" $inst_name $master [expr {double($x) / $units}] \
                   [expr {double($y) / $units}]]
    foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            append entry [format "  %d loads, %s" [expr {[llength [$net getITerms]] - 1}] [net_span $net]]
        }
    }
    puts $channel $entry
}
close $channel
puts "path_stages: written to $::env(PATH_OUT)"
