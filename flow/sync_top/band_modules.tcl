# After global placement: every cell is put in its band (flow/floorplan/plan.toml, [bands.modules]).
#
# The placer sees no wall in the lower sram row, so it spreads a module's cells over both sides of it, and
# the router then takes each net between the two sides round the srams' ends. Every cell of a listed module
# belongs to its module's band, and every other cell to the band that holds most of the cells that it
# connects to. Cells in the other band are mirrored into their own, keeping their x and reversing their order
# in y (the north band onto the spine; the spine onto the memory channel; a cell in a gap of the lower row
# over the channel's edge), and legalization and the flow's repairs go on from there. The flow stops if a
# cell is left outside its band.
#
# Tried on run T8's placement and dropped: the placer's own regions (each region counted the row-less area of
# the whole core against its own, GPL-0301); incremental global placement from the mirrored places (it drew
# 28% of the moved cells back over the row, and mirroring those again piled them against it: run T9a's global
# route overflowed there and was stopped); global placement of one band at a time behind a hard blockage
# over the other (GPL-0305, the cells that the first steps took into the blockage stayed there); and a
# placement from the mirrored places with a high density penalty (its overflow swung between 0.3 and 0.6
# for 1,700 iterations).
#
# This mirror-only version (run T9b) met setup at placement (0.00 ns) but overflowed at global route by
# 40,000 to 60,000 along row B, where every net between the bands now crossed, and was stopped. The flow
# sources this file only with SYNC_TOP_BANDS = 1 (post_global_place.tcl).

source $::env(SYNC_TOP_FLOORPLAN)/bands.tcl

proc band_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc band_movable {inst} {
    if {[$inst isFixed]} { return 0 }
    if {[[$inst getMaster] isBlock]} { return 0 }
    return 1
}

# band of each movable cell, as a dict of name to band
proc band_assign {} {
    set block [ord::get_db_block]
    set band_of [dict create]
    foreach inst [$block getInsts] {
        if {![band_movable $inst]} { continue }
        set top [lindex [split [$inst getName] /] 0]
        dict for {band modules} $::band_modules {
            foreach module $modules {
                if {[string match "${module}*" $top]} { dict set band_of [$inst getName] $band }
            }
        }
    }
    set listed [dict size $band_of]
    # the rest by vote of their neighbours, in a few rounds; a cell with no vote follows the first band
    set bands [dict keys $::band_boxes]
    for {set round 0} {$round < 3} {incr round} {
        foreach inst [$block getInsts] {
            if {![band_movable $inst] || [dict exists $band_of [$inst getName]]} { continue }
            set votes [dict create]
            foreach band $bands { dict set votes $band 0 }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
                if {[llength [$net getITerms]] > 50} { continue }
                foreach other [$net getITerms] {
                    set name [[$other getInst] getName]
                    if {[dict exists $band_of $name]} { dict incr votes [dict get $band_of $name] }
                }
            }
            set best ""
            foreach band $bands {
                if {[dict get $votes $band] > 0 && ($best eq "" || [dict get $votes $band] > [dict get $votes $best])} {
                    set best $band
                }
            }
            if {$best ne "" || $round == 2} {
                dict set band_of [$inst getName] [expr {$best eq "" ? [lindex $bands 0] : $best}]
            }
        }
    }
    puts "band_modules: $listed cells of listed modules, [expr {[dict size $band_of] - $listed}] others by vote"
    return $band_of
}

# whether a cell's origin lies in a band; the lower row's own band holds only its gaps, and belongs to south
proc band_holds {band y} {
    set north_bottom [band_dbu [lindex [dict get $::band_boxes north] 1]]
    if {$band eq "south"} { return [expr {$y < $north_bottom}] }
    return [expr {$y >= $north_bottom}]
}

# mirror each cell that lies in the other band into its own
proc band_mirror {band_of} {
    set block [ord::get_db_block]
    lassign [lmap v [dict get $::band_boxes south] {band_dbu $v}] sx0 sy0 sx1 sy1
    lassign [lmap v [dict get $::band_boxes north] {band_dbu $v}] nx0 ny0 nx1 ny1
    set spine_top [band_dbu [dict get $::band_edges spine_top]]
    set channel_top [band_dbu [dict get $::band_edges channel_top]]
    set moved 0
    dict for {name band} $band_of {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        lassign [$inst getLocation] x y
        if {[band_holds $band $y]} { continue }
        set h [[$inst getMaster] getHeight]
        if {$band eq "south"} {
            # the north band onto the spine
            set y [expr {$spine_top - $h - round(double($y - $ny0) * ($spine_top - $sy0 - $h) / ($ny1 - $ny0))}]
        } elseif {$y >= $spine_top} {
            # a gap of the lower row: reflected over the memory channel's edge
            set y [expr {min($ny0 + ($ny0 - $y), $channel_top - $h)}]
        } else {
            # the spine onto the memory channel
            set y [expr {$ny0 + round(double($spine_top - max($y, $sy0)) * ($channel_top - $ny0 - $h) / ($spine_top - $sy0))}]
        }
        $inst setLocation $x $y
        incr moved
    }
    puts "band_modules: $moved cells mirrored into their band"
}

proc band_outside {band_of label} {
    set block [ord::get_db_block]
    set outside [dict create south 0 north 0]
    set total [dict create south 0 north 0]
    dict for {name band} $band_of {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        dict incr total $band
        if {![band_holds $band [lindex [$inst getLocation] 1]]} { dict incr outside $band }
    }
    dict for {band count} $total {
        puts "band_modules: $label: [dict get $outside $band] of $count cells of band $band outside it"
    }
    return [expr {[dict get $outside south] + [dict get $outside north]}]
}

set band_of [band_assign]
band_outside $band_of "after global placement"
band_mirror $band_of
if {[band_outside $band_of "after the mirror"] != 0} {
    error "band_modules: cells remain outside their band"
}
