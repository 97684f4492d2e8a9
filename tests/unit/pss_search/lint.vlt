`verilator_config

// kit cell models
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule TIMESCALEMOD

// the package also holds the constants of the top level and the benches
lint_off -rule UNUSEDPARAM -file "*/sync_pkg.sv"
