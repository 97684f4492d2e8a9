# An SRAM data output may drive 64 fF, and its capture register can stand a few hundred um away, so each
# output net gets one buffer just outside the macro's halo, in line with its pin. The buffers are dont_touch,
# so that no later repair takes them out.

# the scan stitch edits nets after the placement estimate, which insert_buffer refuses
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell [expr {[info exists ::env(SRAM_OUTPUT_BUFFER)] ? $::env(SRAM_OUTPUT_BUFFER) : "sg13g2_buf_4"}]
set clearance [expr {[info exists ::env(SRAM_OUTPUT_CLEARANCE)] ? $::env(SRAM_OUTPUT_CLEARANCE) : 12.0}]

set macros 0
set buffered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_CLOCK_MASTERS)} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load isInputSignal]} {
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} {
            error "sram_outputs: no place for [$inst getName]/[[$iterm getMTerm] getName]"
        }

        # pins face the channel
        set x [expr {double($px) / $unit}]
        if {abs($py - [$box yMin]) <= abs([$box yMax] - $py)} {
            set y [expr {double([$box yMin]) / $unit - $clearance}]
        } else {
            set y [expr {double([$box yMax]) / $unit + $clearance}]
        }

        # insert_buffer takes the net from a lone load pin
        set name [$net getName]
        set net_args [expr {[llength $loads] > 1 ? [list -net $name] : {}}]
        insert_buffer -buffer_cell $cell {*}$net_args -load_pins $loads -location [list $x $y] \
            -buffer_name sram_output -net_name sram_output_net
        lappend buffered $name
    }
}
if {!$macros} {
    error "sram_outputs: no instance of $::env(SRAM_CLOCK_MASTERS)"
}

# new buffers on the output nets
set kept 0
foreach name $buffered {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[string match sram_output* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
if {$kept != [llength $buffered]} {
    error "sram_outputs: [llength $buffered] output nets but $kept buffers on them"
}
puts "sram_outputs: $kept output buffers at $macros SRAMs"
