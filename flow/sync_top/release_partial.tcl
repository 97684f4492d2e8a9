# The detailed placer takes a partial blockage for a hard one and tries to empty it, so the ones that steered
# global placement go before legalization.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "release_partial: $released partial blockages removed after global placement"
