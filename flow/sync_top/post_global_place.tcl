set here [file dirname [info script]]
# The band placement of run T9 (band_modules.tcl) overflowed at global route and is not part of the flow: it
# runs only with SYNC_TOP_BANDS = 1.
if {[info exists ::env(SYNC_TOP_BANDS)] && $::env(SYNC_TOP_BANDS) eq "1"} {
    source $here/band_modules.tcl
}
source $here/release_partial.tcl
source $here/../common/scan_stitch.tcl
