# test databases for scripts/check_floorplan.py
package require json

set here [file dirname [file normalize [info script]]]
set root [file normalize $here/../../..]
set out $::env(CASES)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $here/pss_search.lef
read_verilog $here/sync_top.v

proc place_cell {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
}

if {$::env(CASE) eq "partition"} {
    link_design pss_search_cells
    initialize_floorplan -die_area {0 0 60.48 37.8} -core_area {4.8 3.78 55.68 34.02} -site CoreSite
    source $root/flow/common/ihp_tracks.tcl
    place_cell u_first 9.6 26.46
    place_cell u_second 19.2 26.46
    place_cell u_link 28.8 26.46
    place_cell u_flop0 9.6 7.56
    place_cell u_flop1 28.8 7.56
    place_cell u_flop2 9.6 15.12
    place_cell u_flop3 28.8 15.12
    set x 6.0
    foreach bterm [[ord::get_db_block] getBTerms] {
        place_pin -pin_name [$bterm getName] -layer Metal4 -location [list $x 37.3] -pin_size {0.2 1.0} -force_to_die_boundary
        set x [expr {$x + 2.4}]
    }
    write_db $out/partition.odb

    # a pin on the south edge, the last chain cut, a flop left without scan, and more logic than the core holds
    set block [ord::get_db_block]
    place_pin -pin_name a -layer Metal4 -location {30.0 0.5} -pin_size {0.2 1.0} -force_to_die_boundary
    [$block findBTerm {scan_out[3]}] disconnect
    set db [ord::get_db]
    odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] u_plain
    for {set index 0} {$index < 12} {incr index} {
        odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] u_extra$index
    }
    write_db $out/partition_bad.odb
    exit
}

link_design sync_top
set plan [json::json2dict [read [open $out/floorplan/floorplan.json]]]
initialize_floorplan -die_area [dict get $plan die] -core_area [dict get $plan core] -site CoreSite
source $root/flow/common/ihp_tracks.tcl
source $out/floorplan/floorplan.tcl
source $out/floorplan/keepouts.tcl

# a buffer and the scan flops in the centre column, two buffers in the ingest gap
lassign [dict get $plan regions centre] x0 y0
place_cell u_rpt_valid [expr {$x0 + 100.32}] [expr {$y0 + 3.78}]
for {set index 16} {$index < 20} {incr index} {
    place_cell u_flop$index [expr {$x0 + 200.16 + 24.0 * $index}] [expr {$y0 + 7.56}]
}
lassign [dict get $plan regions ingest_gap] x0 y0
place_cell u_ready [expr {$x0 + 100.32}] [expr {$y0 + 3.78}]
place_cell u_fe_ready [expr {$x0 + 200.16}] [expr {$y0 + 3.78}]
write_db $out/good.odb

# a report pin on the wrong edge and a partition chain cut from its port
[[ord::get_db_block] findBTerm {scan_out[5]}] disconnect
set die [dict get $plan die]
place_pin -pin_name {rpt_data[0]} -layer Metal2 -location [list [expr {[lindex $die 2] / 2.0}] [expr {[lindex $die 3] - 0.5}]] \
    -pin_size {0.2 1.0} -force_to_die_boundary
write_db $out/bad.odb
