# Every flop becomes its scan twin under the same name, with SCE on the scan enable port. This runs at the end
# of the floorplan, before the power grid, because OpenROAD's scan_replace crashes on this kit after it.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
    error "scan_replace: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        if {[regexp {^sg13g2_(df|dl[hl]|sdfbbp)} $master]} {
            error "scan_replace: [$inst getName] is a $master, which has no scan twin here"
        }
        continue
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}

if {!$swapped} {
    error "scan_replace: no flop found"
}
puts "scan_replace: $swapped flops swapped for scan flops"
