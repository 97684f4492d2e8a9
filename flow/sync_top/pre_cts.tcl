# Before the tree is built: the SRAMs' clock pins leave the clock net (sram_clocks.tcl).
source [file join [file dirname [info script]] sram_clocks.tcl]
::sram_clocks_detach
