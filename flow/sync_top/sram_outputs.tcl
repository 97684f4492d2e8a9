# A buffer at each SRAM data output.
#
# An SRAM data output may drive 64 fF. The capture registers of a 785 um wide macro stand in the channel up to
# a few hundred um from its pins, and the repair's long-wire buffers still left the first segment of five
# output nets over the limit on sign-off's extraction (run T19: u_hfb_sram3 and u_hfb_sram4, up to 67.3 fF).
# After global placement each output net with loads gets one SRAM_OUTPUT_BUFFER just outside the macro's
# halo, in line with its pin, so that the pin drives a short stub and the buffer the rest. The buffers are
# dont_touch, so that no later repair takes them out again; the nets they drive are repaired as usual.
# The script stops the run if it finds no SRAM or an output pin without a place.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell [expr {[info exists ::env(SRAM_OUTPUT_BUFFER)] ? $::env(SRAM_OUTPUT_BUFFER) : "sg13g2_buf_4"}]
set pattern [expr {[info exists ::env(SRAM_OUTPUT_PINS)] ? $::env(SRAM_OUTPUT_PINS) : "A_DOUT*"}]
# distance from the macro's edge to the buffer: the halo and a little more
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
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load isInputSignal]} {
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {![llength $loads] && [llength [$net getBTerms]] == 0} {
            continue
        }
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} {
            error "sram_outputs: no place for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        # the pins lie on the edge that faces the channel
        set x [expr {double($px) / $unit}]
        if {abs($py - [$box yMin]) <= abs([$box yMax] - $py)} {
            set y [expr {double([$box yMin]) / $unit - $clearance}]
        } else {
            set y [expr {double([$box yMax]) / $unit + $clearance}]
        }
        set name [$net getName]
        # insert_buffer takes the net from a lone load pin
        set net_args [expr {[llength $loads] > 1 ? [list -net $name] : {}}]
        insert_buffer -buffer_cell $cell {*}$net_args -load_pins $loads -location [list $x $y] \
            -buffer_name sram_output -net_name sram_output_net
        lappend buffered $name
    }
}
if {$macros == 0} {
    error "sram_outputs: no instance of $::env(SRAM_CLOCK_MASTERS)"
}
# the new buffers are those that drive the nets of the output pins
set kept 0
foreach name $buffered {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sram_output* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
if {$kept != [llength $buffered]} {
    error "sram_outputs: [llength $buffered] output nets but $kept buffers found on them"
}
puts "sram_outputs: $kept output buffers at $macros SRAMs"
