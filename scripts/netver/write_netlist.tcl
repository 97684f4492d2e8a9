foreach name {NETVER_ODB NETVER_NETLIST} {
    if {![info exists ::env($name)]} {
        error "write_netlist: $name is not set"
    }
}
if {![file isfile $::env(NETVER_ODB)]} {
    error "write_netlist: no file $::env(NETVER_ODB)"
}
file mkdir [file dirname $::env(NETVER_NETLIST)]
read_db $::env(NETVER_ODB)
write_verilog $::env(NETVER_NETLIST)
