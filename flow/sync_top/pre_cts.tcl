source [file join [file dirname [info script]] sram_clocks.tcl]
::sram_clocks_detach
