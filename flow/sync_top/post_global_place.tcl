set here [file dirname [info script]]
source $here/release_partial.tcl
source $here/../common/scan_stitch.tcl
source $here/sram_outputs.tcl
