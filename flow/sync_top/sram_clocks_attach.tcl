source [file join [file dirname [info script]] sram_clocks.tcl]
::sram_clocks_attach

# the clock-net splits insert buffers, which needs an estimate of the nets as they are now
estimate_parasitics -placement
