`verilator_config

// kit models
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*tests/unit/sync_top/*"

// scan chains are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/sync_top.sv" -match "*'scan_in'*"

// only whole samples of Ct move the window, and the SSS sum has no register
lint_off -rule UNUSEDSIGNAL -file "*rtl/sync_top.sv" -match "*'timing_in_force'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sync_top.sv" -match "*'sss_sum'*"

// sample words hold two samples, so the index is even
lint_off -rule UNUSEDSIGNAL -file "*rtl/hfb_ctrl.sv" -match "*'fill_index'*"

// the synchronized reset also disables the assertions of the tracking units
lint_off -rule SYNCASYNCNET -file "*rtl/sync_top.sv" -match "*reset_n*"
