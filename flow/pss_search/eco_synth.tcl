# Yosys (yosys -c, through the flow's run-yosys): maps energy_saturate for eco_patch.tcl, with the polarity of
# each tap that eco_taps.py found.
source $::env(ECO_TAPS)

set inverted ""
for {set pss 2} {$pss >= 0} {incr pss -1} {
    for {set bit 17} {$bit >= 0} {incr bit -1} {
        append inverted [lindex [dict get $eco_old_sums $pss $bit] 1]
    }
}

yosys read_slang -G "INVERTED=54'b$inverted" --top energy_saturate [file join [file dirname [info script]] eco_saturate.sv]
yosys synth -flatten -top energy_saturate

# The carry out must come well ahead of update, so ABC maps with the flow's delay script, at the slow corner.
# The default script turned the prefix tree back into a ripple of eight gates.
set liberty [lindex $::env(LIB_FILES) 0]
set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(ECO_SATURATE_DONT_USE)] {
    lappend dont_use -dont_use $cell
}
yosys abc -liberty $liberty -D $::env(ECO_SATURATE_DELAY_PS) -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$dont_use
yosys opt_clean -purge
yosys stat -liberty $liberty
yosys write_verilog -noattr -noexpr $::env(ECO_PATCH_NETLIST)
