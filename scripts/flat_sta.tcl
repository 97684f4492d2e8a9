set results [open $::env(FLAT_STA_RESULTS) w]

proc record {args} {
    puts $::results [join $args " "]
    flush $::results
}

proc stop {tag message} {
    record error $tag $message
    puts "Error: flat_sta: $tag: $message"
    exit 1
}

proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop tool "$command: $message"
    }
    return $text
}

proc to_ns {seconds} {
    format %.4f [sta::time_sta_ui $seconds]
}

foreach name {FLAT_STA_MODE FLAT_STA_LIBERTY FLAT_STA_NETLISTS FLAT_STA_TOP FLAT_STA_TOP_SPEF FLAT_STA_SDC
              FLAT_STA_REPORTS FLAT_STA_MAX_UNANNOTATED} {
    if {![info exists ::env($name)]} {
        stop usage "$name is not set"
    }
}
set top $::env(FLAT_STA_TOP)
set partition [expr {[info exists ::env(FLAT_STA_PARTITION)] ? $::env(FLAT_STA_PARTITION) : ""}]
set instances [expr {$partition eq "" ? {} : $::env(FLAT_STA_INSTANCES)}]
set macro_cells [expr {[info exists ::env(FLAT_STA_MACROS)] ? $::env(FLAT_STA_MACROS) : {}}]
set reports $::env(FLAT_STA_REPORTS)

set input_files [concat $::env(FLAT_STA_LIBERTY) $::env(FLAT_STA_NETLISTS) [list $::env(FLAT_STA_TOP_SPEF) $::env(FLAT_STA_SDC)]]
if {$partition ne ""} {
    lappend input_files $::env(FLAT_STA_PARTITION_SPEF)
}
foreach file $input_files {
    if {![file isfile $file] || [file size $file] == 0} {
        stop missing_file "no file $file"
    }
}

# libraries and netlists
foreach liberty $::env(FLAT_STA_LIBERTY) {
    if {[catch {read_liberty $liberty} message]} {
        stop liberty "$liberty: $message"
    }
}
foreach netlist $::env(FLAT_STA_NETLISTS) {
    if {[catch {read_verilog $netlist} message]} {
        stop netlist "$netlist: $message"
    }
}
if {[catch {link_design $top} message] || [get_cells -quiet *] eq ""} {
    stop netlist "link_design $top: $message"
}

# Linking turns a module or cell that no file defines into an empty black box with only a warning, which
# would drop every path through it. Each leaf must have a Liberty cell and each partition copy its cells.
set black_boxes {}
set leaf_count 0
set partition_leaves [dict create]
foreach instance $instances {
    dict set partition_leaves $instance 0
}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set leaf [$leaves next]
    incr leaf_count
    set name [get_full_name $leaf]
    if {[$leaf liberty_cell] eq "NULL"} {
        lappend black_boxes "$name ([get_name [$leaf cell]])"
    }
    set parent [lindex [split $name /] 0]
    if {$parent ne $name && [dict exists $partition_leaves $parent]} {
        dict incr partition_leaves $parent
    }
}
$leaves finish
record leaf_instances $leaf_count
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        stop netlist "no instance $instance in $top"
    }
    if {[get_name [$cell cell]] ne $partition} {
        stop netlist "$instance is a [get_name [$cell cell]], not a $partition"
    }
    if {[dict get $partition_leaves $instance] == 0} {
        stop black_box "$instance ($partition) has no cells: the netlist of $partition was not read"
    }
    record partition_leaves $instance [dict get $partition_leaves $instance]
}
if {[llength $black_boxes]} {
    stop black_box "[llength $black_boxes] instances without Liberty or netlist: [lrange $black_boxes 0 9]"
}

# parasitics
if {[catch {read_spef $::env(FLAT_STA_TOP_SPEF)} message]} {
    stop spef "$::env(FLAT_STA_TOP_SPEF): $message"
}
foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(FLAT_STA_PARTITION_SPEF)} message]} {
        stop spef "$::env(FLAT_STA_PARTITION_SPEF) at $instance: $message"
    }
}

# annotation
# A driver without loads (the tree builder's dummy loads, an unused port) has no parasitics and is counted apart.
# A partly annotated driver is followed by its unannotated loads, indented one step further.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated {}
set unloaded {}
set partial {}
set partial_loads {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq "partially unannotated"} {
        if {[string match "  *" $line]} {
            lappend partial_loads "[lindex $partial end] $name"
        } else {
            lappend partial $name
        }
    } elseif {$section eq "unannotated"} {
        set pin [sta::find_pin $name]
        set loads 0
        if {$pin eq "NULL" || $pin eq ""} {
            set loads -1
        } elseif {[$pin net] ne "NULL" || [$pin is_top_level_port]} {
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_leaf] && [$other is_load]} {
                    incr loads
                }
            }
            $connected finish
        }
        if {$loads == 0} {
            lappend unloaded $name
        } else {
            lappend unannotated $name
        }
    } else {
        stop parse "report_parasitic_annotation: unexpected line '$line'"
    }
}
if {$section eq ""} {
    stop parse "report_parasitic_annotation printed no count"
}
set file [open $reports/unannotated.txt w]
foreach {kind names} [list unannotated $unannotated partial_load $partial_loads unloaded $unloaded] {
    foreach name $names {
        puts $file "$kind $name"
    }
}
close $file
record unannotated [llength $unannotated]
record partial [llength $partial]
record unloaded [llength $unloaded]

# Past one driver in a hundred cells the timing means nothing, so the session ends here.
set missing [expr {[llength $unannotated] + [llength $partial]}]
if {$missing > $::env(FLAT_STA_MAX_UNANNOTATED) && $missing * 100 > $leaf_count} {
    stop spef "$missing of the drivers of $leaf_count cells have no or partial parasitics:\
        [lrange [concat $unannotated $partial] 0 9]"
}

# constraints
# The tree is built, so the port budgets count from the mean clock arrival at the registers. Read flat, that
# mean takes in every partition flop and the srams (which only openroad can leave out), and its reference pin
# may lie inside a partition. Both are recorded.
set ::SIGNOFF_MODE $::env(FLAT_STA_MODE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_STA_SDC)} message]} {
    stop sdc "$::env(FLAT_STA_SDC): $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_STA_EXTRA_TCL)] && $::env(FLAT_STA_EXTRA_TCL) ne ""} {
    source $::env(FLAT_STA_EXTRA_TCL)
}
if {[info exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        record reference_pin [string range $key [expr {[string first , $key] + 1}] end]
    }
}

# slack
foreach {check side} {setup max hold min} {
    record ${check}_wns [to_ns [sta::worst_slack_cmd $side]]
    record ${check}_tns [to_ns [sta::total_negative_slack_cmd $side]]
    record ${check}_violations [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap} -digits 3 \
        > $reports/$check.rpt
}

set text [capture {check_setup -verbose -unconstrained_endpoints}]
set file [open $reports/unconstrained.txt w]
puts -nonewline $file $text
close $file
if {[string trim $text] eq ""} {
    record unconstrained 0
} elseif {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    record unconstrained $count
} else {
    stop parse "check_setup: unexpected output '[lindex [split $text \n] 0]'"
}

# register groups
set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    set group [lindex [split $name /] 0]
    if {$group ni $instances} {
        set group [expr {[get_name [[$pin instance] cell]] in $macro_cells ? "sram" : "top"}]
    }
    dict lappend groups $group $pin
    dict set clock_pin $name $pin
}

# crossings
# Launch latency is the clock's arrival at the start register (late for setup, early for hold), and capture
# latency the one that the check uses. Any later timing query frees the path ends, so they are read first.
set crossing_report [open $reports/crossing.rpt w]
foreach instance $instances {
    set inside {}
    foreach pin [dict get $groups $instance] {
        lappend inside [$pin instance]
    }
    set outside {}
    foreach group {top sram} {
        if {[dict exists $groups $group]} {
            foreach pin [dict get $groups $group] {
                lappend outside [$pin instance]
            }
        }
    }
    foreach {direction from to} [list top>$instance $outside $inside $instance>top $inside $outside] {
        foreach {check side arrival} {setup max arrival_max_rise hold min arrival_min_rise} {
            set worst ""
            foreach path_end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
                if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                    set worst $path_end
                }
            }
            if {$worst eq ""} {
                record crossing $direction $check none
                continue
            }
            set start_name [get_full_name [[[[$worst path] start_path] pin] instance]]
            set end_name [get_full_name [[$worst path] pin]]
            set slack [to_ns [$worst slack]]
            set capture [to_ns [$worst target_clk_delay]]
            set role [$worst check_role]
            puts $crossing_report "$direction $check"
            puts $crossing_report [capture {sta::report_path_end $worst}]
            if {![dict exists $clock_pin $start_name]} {
                stop parse "crossing $direction: $start_name is no register"
            }
            set launch [format %.4f [get_property [dict get $clock_pin $start_name] $arrival]]
            record crossing $direction $check $slack $launch $capture $role $start_name $end_name
        }
    }
}
close $crossing_report

# clock arrival
# Each register counts with the midpoint of its early and late arrival, as for the port budgets' mean.
set all_groups [concat [lsort [dict keys $groups]] all]
foreach group $all_groups {
    set pins [expr {$group eq "all" ? [all_registers -clock_pins] : [dict get $groups $group]}]
    set count 0
    set unclocked 0
    set sum 0.0
    set low ""
    set high ""
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            incr unclocked
            continue
        }
        set time [expr {($late + $early) / 2.0}]
        incr count
        set sum [expr {$sum + $time}]
        set low [expr {$low eq "" ? $time : min($low, $time)}]
        set high [expr {$high eq "" ? $time : max($high, $time)}]
    }
    if {$count == 0} {
        record arrival $group 0 none none none $unclocked
        continue
    }
    record arrival $group $count [format %.4f $low] [format %.4f [expr {$sum / $count}]] [format %.4f $high] $unclocked
}

record done 1
close $results
