# Registers that capture a setup path below the setup margin from one of the given sources (ports: an input port;
# macros: an SRAM's or partition's output) get their clock through one more buffer, placed among them, while their
# clock stays within max_late of the mean arrival (slow corner, midway between early and late, as the port budgets
# measure it) and their launched paths and hold keep setup_room and hold_room above the margins; the hold repair
# that follows restores the hold margin. The capture registers of rpt_ready sit on leaves about 0.4 ns before the
# mean, and an SRAM whose clock buffer hangs on a heavily loaded leaf reaches its capture registers late; the repair
# cannot shorten either kind of path on the routed database (RSZ-0074, RSZ-0062).

proc ::eco_clock_push {block clock cell rounds setup_margin hold_margin setup_room hold_room max_late sources} {
    foreach source $sources {
        if {$source ni {ports macros}} {
            error "eco_clock_push: unknown source $source"
        }
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "eco_clock_push: no cell $cell"
    }
    set mean [mean_clock_arrival $clock slow]
    set pushed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # path ends first, then the pins' own figures: another query while path ends are held stops the session
        set found {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                              -endpoint_path_count 1] {
            lappend found [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
                [get_property $path_end slack]]
        }
        set ends {}
        foreach item $found {
            lassign $item start end slack
            if {[$end is_top_level_port]} {
                continue
            }
            if {[$start is_top_level_port]} {
                set kind ports
            } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} {
                set kind macros
            } else {
                continue
            }
            if {$kind in $sources} {
                lappend ends [list $end $slack]
            }
        }
        set groups [dict create]
        set held 0
        foreach item $ends {
            lassign $item end slack
            set cell [get_cells -of_objects $end]
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set clock_iterm [$inst findITerm CLK]
            if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
                continue
            }
            set clock_pin [get_pins -of_objects $cell -filter "name==CLK"]
            # the measure of the mean: midway between early and late, at the slow corner
            set rising [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
            if {![dict exists $rising $clock slow]} {
                error "eco_clock_push: no rising clock $clock at slow at [get_full_name $clock_pin]"
            }
            set arrival [sta::time_sta_ui [dict get $rising $clock slow]]
            set launched [get_property $clock_pin slack_max]
            set hold 1e9
            foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                if {$pin eq $clock_pin} {
                    continue
                }
                set value [get_property $pin slack_min]
                if {$value ne "" && $value < $hold} {
                    set hold $value
                }
            }
            if {$arrival > $mean + $max_late || $launched < $setup_margin + $setup_room \
                    || $hold < $hold_margin + $hold_room} {
                puts [format "eco_clock_push: round %d: %s held (slack %.4f, clock %.4f against mean %.4f, launched\
                    %.4f, hold %.4f)" $round [$inst getName] $slack $arrival $mean $launched $hold]
                incr held
                continue
            }
            dict lappend groups [[$clock_iterm getNet] getName] $clock_iterm
        }
        if {[dict size $groups] == 0} {
            puts "eco_clock_push: round $round: nothing to push ($held held)"
            break
        }
        dict for {net_name iterms} $groups {
            set net [$block findNet $net_name]
            set index 0
            while {[$block findInst eco_clock_push_$index] ne "NULL"
                   || [$block findNet eco_clock_push_net_$index] ne "NULL"} {
                incr index
            }
            # a net named as an instance breaks the SPEF's node names (STA-1652)
            set buffer [odb::dbInst_create $block $master eco_clock_push_$index]
            set out [odb::dbNet_create $block eco_clock_push_net_$index]
            $out setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            set x 0
            set y 0
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
                $iterm disconnect
                $iterm connect $out
            }
            $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
            $buffer setPlacementStatus PLACED
            incr pushed
            puts "eco_clock_push: round $round: eco_clock_push_$index on $net_name for [llength $iterms] registers"
        }
    }
    puts "eco_clock_push: $pushed buffers"
    return $pushed
}
