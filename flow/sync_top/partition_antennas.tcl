# The partition's abstract has no antenna values, so the router cannot see how much gate a long net into it
# drives, nor how much wire a net that it drives collects at the top's gates. A diode goes beside each
# partition input and beside each top gate that a partition output drives, before global routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "partition_antennas: no sg13g2_antennanp"
}

set targets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pss_search"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend targets [list $net $iterm]
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getType] eq "CORE"} {
                lappend targets [list $net $sink]
            }
        }
    }
}

set count 0
foreach target $targets {
    lassign $target net iterm
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "partition_antenna_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr count
}
puts "partition_antennas: $count diodes"

global_connect
detailed_placement
check_placement -verbose
