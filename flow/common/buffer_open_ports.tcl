# Gives each signal port that meets logic directly a buffer of its own beside the port.
#
# The flow buffers the ports at placement, but in run T7 five scan ports of the top (scan_in 17 and 19,
# scan_out 17 to 19) still met a flop or its fanout with no buffer between, which sign-off's port check
# fails. A port is open when its net reaches a standard cell other than a buffer or an antenna diode; its cells,
# but not its diodes or macro pins, then move behind the new buffer. The clock
# and every port named in OPEN_PORTS_SKIP (glob patterns) stay as they are.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set port_buffer_cell [expr {[info exists ::env(PORT_BUFFER_CELL)] ? $::env(PORT_BUFFER_CELL) : "sg13g2_buf_2"}]
set skip [expr {[info exists ::env(OPEN_PORTS_SKIP)] ? $::env(OPEN_PORTS_SKIP) : "clk"}]
set master [[ord::get_db] findMaster $port_buffer_cell]
if {$master eq "NULL"} {
    error "buffer_open_ports: no cell $port_buffer_cell"
}

# hold repair's delay cells are buffers too
proc ::open_port_is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match *_buf_* $master] || [string match *_dlygate* $master]}]
}

# Antenna diodes stay on the port's net, and a hardened block or memory buffers its own pins.
proc ::open_port_is_passive {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] || [string match *antenna* [$master getName]]}]
}

set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set skipped 0
    foreach pattern $skip {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {$skipped} {
        continue
    }
    set iterms {}
    set logic 0
    foreach iterm [$net getITerms] {
        if {[::open_port_is_passive $iterm]} {
            continue
        }
        lappend iterms $iterm
        if {![::open_port_is_buffer $iterm]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set io [$bterm getIoType]
    if {$io ne "INPUT" && $io ne "OUTPUT"} {
        puts "buffer_open_ports: $name is $io, left as it is"
        continue
    }
    # beside the port's first pin, inside the core
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

    # names stay unique when an earlier stage has already added port buffers
    set index 0
    while {[$block findNet "port_buffer_net_$index"] ne "NULL" || [$block findInst "port_buffer_$index"] ne "NULL"} {
        incr index
    }
    set inner [odb::dbNet_create $block "port_buffer_net_$index"]
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$io eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "buffer_open_ports: $io $name gets [$buffer getName]"
    incr added
}
global_connect
puts "buffer_open_ports: $added port buffers added"
if {$added} {
    detailed_placement
}
