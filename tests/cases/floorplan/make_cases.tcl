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
    initialize_floorplan -die_area {0 0 40.32 37.8} -core_area {4.8 3.78 35.52 34.02} -site CoreSite
    place_cell u_first 9.6 7.56
    place_cell u_second 19.2 7.56
    write_db $out/partition.odb
    exit
}

link_design sync_top
set plan [json::json2dict [read [open $out/floorplan/floorplan.json]]]
initialize_floorplan -die_area [dict get $plan die] -core_area [dict get $plan core] -site CoreSite
source $root/flow/common/ihp_tracks.tcl
source $out/floorplan/floorplan.tcl
source $out/floorplan/keepouts.tcl

# one cell in the spine, two in the ingest gap
lassign [dict get $plan regions spine] x0 y0
place_cell u_rpt_valid [expr {$x0 + 100.32}] [expr {$y0 + 3.78}]
lassign [dict get $plan regions ingest_gap] x0 y0
place_cell u_ready [expr {$x0 + 100.32}] [expr {$y0 + 3.78}]
place_cell u_fe_ready [expr {$x0 + 200.16}] [expr {$y0 + 3.78}]
write_db $out/good.odb

# a report pin on the wrong edge
set die [dict get $plan die]
place_pin -pin_name {rpt_data[0]} -layer Metal2 -location [list [expr {[lindex $die 2] / 2.0}] [expr {[lindex $die 3] - 0.5}]] \
    -pin_size {0.2 1.0} -force_to_die_boundary
write_db $out/bad.odb
