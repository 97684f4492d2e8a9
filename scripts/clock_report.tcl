set results [open $::env(CLOCK_REPORT_RESULTS) w]

proc record {args} {
    puts $::results [join $args " "]
    flush $::results
}

proc stop {tag message} {
    record error $tag $message
    puts "Error: clock_report: $tag: $message"
    exit 1
}

proc to_ns {seconds} {
    format %.4f [sta::time_sta_ui $seconds]
}

foreach name {CLOCK_REPORT_SCOPE CLOCK_REPORT_MODE CLOCK_REPORT_CLOCK CLOCK_REPORT_LIBERTY CLOCK_REPORT_NETLISTS
              CLOCK_REPORT_TOP CLOCK_REPORT_TOP_SPEF CLOCK_REPORT_SDC CLOCK_REPORT_PARTITION CLOCK_REPORT_INSTANCES
              CLOCK_REPORT_PARTITION_CLOCK_PIN CLOCK_REPORT_SRAMS CLOCK_REPORT_SRAM_CLOCK_PIN} {
    if {![info exists ::env($name)]} {
        stop usage "$name is not set"
    }
}
set scope $::env(CLOCK_REPORT_SCOPE)
set top $::env(CLOCK_REPORT_TOP)
set partition $::env(CLOCK_REPORT_PARTITION)
set instances $::env(CLOCK_REPORT_INSTANCES)
set partition_clock_pin $::env(CLOCK_REPORT_PARTITION_CLOCK_PIN)
set srams $::env(CLOCK_REPORT_SRAMS)
set sram_clock_pin $::env(CLOCK_REPORT_SRAM_CLOCK_PIN)
set clock_name $::env(CLOCK_REPORT_CLOCK)

set input_files [concat $::env(CLOCK_REPORT_LIBERTY) $::env(CLOCK_REPORT_NETLISTS) \
    [list $::env(CLOCK_REPORT_TOP_SPEF) $::env(CLOCK_REPORT_SDC)]]
if {$scope eq "flat"} {
    lappend input_files $::env(CLOCK_REPORT_PARTITION_SPEF)
}
foreach file $input_files {
    if {![file isfile $file] || [file size $file] == 0} {
        stop missing_file "no file $file"
    }
}

# libraries and netlists
foreach liberty $::env(CLOCK_REPORT_LIBERTY) {
    if {[catch {read_liberty $liberty} message]} {
        stop liberty "$liberty: $message"
    }
}
foreach netlist $::env(CLOCK_REPORT_NETLISTS) {
    if {[catch {read_verilog $netlist} message]} {
        stop netlist "$netlist: $message"
    }
}
if {[catch {link_design $top} message] || [get_cells -quiet *] eq ""} {
    stop netlist "link_design $top: $message"
}

# Linking leaves a module that no file defines as an empty black box with only a warning, and no clock
# reaches a register inside it, so every leaf must have a Liberty cell.
set black_boxes {}
set sram_instances {}
set leaf_count 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set leaf [$leaves next]
    incr leaf_count
    if {[$leaf liberty_cell] eq "NULL"} {
        lappend black_boxes "[get_full_name $leaf] ([get_name [$leaf cell]])"
    } elseif {[get_name [$leaf cell]] in $srams} {
        lappend sram_instances [get_full_name $leaf]
    }
}
$leaves finish
record leaf_instances $leaf_count
if {[llength $black_boxes]} {
    stop black_box "[llength $black_boxes] instances without Liberty or netlist: [lrange $black_boxes 0 9]"
}

# partition clock pins
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        stop partition_pin "no instance $instance in $top"
    }
    if {[get_name [$cell cell]] ne $partition} {
        stop partition_pin "$instance is a [get_name [$cell cell]], not a $partition"
    }
    if {[get_pins -quiet $instance/$partition_clock_pin] eq ""} {
        stop partition_pin "no pin $instance/$partition_clock_pin"
    }
}
if {[llength $srams] && ![llength $sram_instances]} {
    stop sram "no instance of [join $srams { or }] in $top"
}

# parasitics
if {[catch {read_spef $::env(CLOCK_REPORT_TOP_SPEF)} message]} {
    stop spef "$::env(CLOCK_REPORT_TOP_SPEF): $message"
}
if {$scope eq "flat"} {
    foreach instance $instances {
        if {[catch {read_spef -path $instance $::env(CLOCK_REPORT_PARTITION_SPEF)} message]} {
            stop spef "$::env(CLOCK_REPORT_PARTITION_SPEF) at $instance: $message"
        }
    }
}

# annotation
# A driver without loads (a tree builder's dummy load, an unused port) has no parasitics and is counted apart.
sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} message]
set annotation [sta::redirect_string_end]
if {$failed} {
    stop tool "report_parasitic_annotation: $message"
}
set section ""
set unannotated {}
set unloaded {}
set partial {}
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
        if {![string match "  *" $line]} {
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
record unloaded [llength $unloaded]
if {[llength $unannotated] + [llength $partial]} {
    stop spef "[llength $unannotated] drivers without parasitics and [llength $partial] with some loads left out:\
        [lrange [concat $unannotated $partial] 0 9]"
}

# constraints
set ::SIGNOFF_MODE $::env(CLOCK_REPORT_MODE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_REPORT_SDC)} message]} {
    stop sdc "$::env(CLOCK_REPORT_SDC): $message"
}
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL" || $clock eq ""} {
    stop clock "the constraints define no clock $clock_name"
}
record period [to_ns [$clock period]]
set_propagated_clock [all_clocks]

# The figures are nominal latencies. The derates would widen every arrival by 5% on either side.
unset_timing_derate

# clock arrival
proc arrival {group pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        record unclocked $group [get_full_name $pin]
        return
    }
    record arrival $group [get_full_name $pin] [format %.4f $time]
}

foreach instance $sram_instances {
    set pin [get_pins -quiet $instance/$sram_clock_pin]
    if {$pin eq ""} {
        stop sram "no pin $instance/$sram_clock_pin"
    }
    arrival sram $pin
}
# Read flat, a partition's clock pin is a hierarchical pin, which has no arrival of its own.
if {$scope ne "flat"} {
    foreach instance $instances {
        arrival $instance/$partition_clock_pin [get_pins $instance/$partition_clock_pin]
    }
}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[get_name [$instance cell]] in $srams} {
        continue
    }
    set group [lindex [split [get_full_name $instance] /] 0]
    if {$group ni $instances} {
        set group $top
    } elseif {$scope ne "flat"} {
        continue
    }
    arrival $group $pin
}

record done 1
close $results
