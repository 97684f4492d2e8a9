# Sign-off holds every register on a port path to within 300 ps of the mean clock arrival at all registers,
# because the port budgets count from that mean. The tree builder balances gated branches only roughly, so a
# port register that the slow corner clocks more than PORT_SKEW_MARGIN (ns) before the mean gets a buffer of
# its own in front of its clock pin, up to three. Late registers are only reported.
set margin $::env(PORT_SKEW_MARGIN)
set skipped $::env(PORT_SKEW_SKIP)
set block [ord::get_db_block]

proc ::port_skew_is_register {inst} {
    return [expr {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"}]
}

proc ::port_skew_latency {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
        return ""
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# registers that a port reaches, forward from inputs and back from outputs
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -glob $skipped [regsub {\[.*} $name {}]] >= 0 || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend forward [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend backward [$bterm getNet]
    }
}

set registers {}
set seen {}
while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[::port_skew_is_register $inst]} {
                dict set registers [$inst getName] $inst
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend forward [$output getNet]
            }
        }
    }
}

set seen {}
while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[::port_skew_is_register $inst]} {
                dict set registers [$inst getName] $inst
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
}

# mean arrival over every register, at the slow corner
sta::worst_slack_cmd max
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![::port_skew_is_register $inst]} {
        continue
    }
    set latency [::port_skew_latency $inst]
    if {$latency ne ""} {
        set sum [expr {$sum + $latency}]
        incr count
    }
}
if {!$count} {
    error "port_register_skew: no register has a clock arrival"
}
set mean [expr {$sum / $count}]
puts [format "port_register_skew: %d port registers, mean arrival %.3f ns over %d registers" \
    [dict size $registers] $mean $count]

set unit [$block getDbUnitsPerMicron]
set added 0
for {set round 0} {$round < 3} {incr round} {
    set early {}
    dict for {name inst} $registers {
        set latency [::port_skew_latency $inst]
        if {$latency ne "" && $latency < $mean - $margin} {
            lappend early $inst $latency
        }
    }
    if {![llength $early]} {
        break
    }

    foreach {inst latency} $early {
        set clock_pin [$inst findITerm CLK]
        lassign [$inst getLocation] x y
        puts [format "port_register_skew: %s at %.3f ns gets a clock buffer" [$inst getName] $latency]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [[$clock_pin getNet] getName] \
            -load_pins [list [$inst getName]/CLK] -location [list [expr {$x / $unit}] [expr {$y / $unit}]] \
            -buffer_name port_skew_buf -net_name port_skew_clk
        incr added
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

dict for {name inst} $registers {
    set latency [::port_skew_latency $inst]
    if {$latency ne "" && abs($latency - $mean) > $margin} {
        puts [format "port_register_skew: %s still at %.3f ns" $name $latency]
    }
}
puts "port_register_skew: $added clock buffers added"
