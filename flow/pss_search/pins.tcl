# north edge, west to east, in data-flow order
set buses {
    rst_n bc_valid bc_first bc_last bc_data seed_valid seed_data
    clk scan_en test_mode scan_in scan_out
    peak_ready peak_valid peak_data
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {double([$die xMin]) / $unit + 10.0}]
set east [expr {double([$die xMax]) / $unit - 10.0}]

# ports by bus, bits in ascending order
set bits {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^(.*?)(?:\[(\d+)\])?$} $name -> bus index
    if {$bus ni $buses} {
        error "pins.tcl: port $name belongs to no bus in the pin order"
    }
    dict lappend bits $bus [list [expr {$index eq "" ? 0 : $index}] $name]
}

set weight 0
foreach bus $buses {
    if {![dict exists $bits $bus]} {
        error "pins.tcl: the design has no port $bus"
    }
    incr weight [expr {[llength [dict get $bits $bus]] + 1}]
}

# each bus gets a stretch of the edge in proportion to its width
set step [expr {($east - $west) / $weight}]
set start $west
foreach bus $buses {
    set names [lmap entry [lsort -integer -index 0 [dict get $bits $bus]] {lindex $entry 1}]
    set end [expr {$start + $step * ([llength $names] + 1)}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" $start $end] -pin_names $names -group -order
    set start $end
}
