# After the tree is built, ahead of the clock-net splits: each SRAM's clock pin joins a leaf of the register
# tree (sram_clocks.tcl).
source [file join [file dirname [info script]] sram_clocks.tcl]
::sram_clocks_attach
