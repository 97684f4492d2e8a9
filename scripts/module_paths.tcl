# Worst setup path at the slow corner and worst hold path at the fast corner into the registers of each
# module, in mode func, from a routed database and sign-off's extraction of it (openroad -exit).
# Environment: ODB, SPEF_DIR (sign-off's parasitics folder), MODULES (instance names such as u_energy) and
# PLATFORM_DIR.
set ::SIGNOFF_MODE func
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(ODB)
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
# The port budgets count from the mean clock arrival, which the SDC measures on the built tree, so the
# parasitics come first.
set ::clock_tree_built 1
read_sdc constraints/pss_search.sdc

puts "module_paths: [file tail $::env(ODB)], whole design"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach module $::env(MODULES) {
    set data [get_pins -quiet $module/*/D]
    if {[llength $data] == 0} {
        error "module_paths: no register in $module"
    }
    puts "module_paths: $module, [llength $data] register data pins"
    report_checks -path_delay max -corner slow -to $data -format end -group_path_count 3 -digits 3
    report_checks -path_delay max -corner slow -to $data -digits 3
    report_checks -path_delay min -corner fast -to $data -format end -group_path_count 3 -digits 3
}
