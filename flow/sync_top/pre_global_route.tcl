set here [file dirname [info script]]
source $here/partition_antennas.tcl
source $here/grt_adjust.tcl
