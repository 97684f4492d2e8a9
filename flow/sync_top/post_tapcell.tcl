# Rows between neighbouring srams are cut to pieces of about 15 um that no cell can use, since the halos
# cover them, and whose rails reach no VSS stripe (PSM-0069 in the final report of run T13c).
set block [ord::get_db_block]
set shortest [expr {20 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $shortest} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "post_tapcell: $removed rows under 20 um removed"
