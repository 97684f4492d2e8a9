# Sign-off reads this file once for each mode (SIGNOFF_MODE func or shift). The flow reads it with no mode,
# at the functional period with scan_en and test_mode free, so that shift paths get their hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "sync_top.sdc: unknown mode $mode"
}

# clock
set period [expr {$mode eq "shift" ? 40.0 : 7.233}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test control
if {$mode eq "func"} {
    # functional capture: scan muxes select D and the clock gates follow their functional enables
    set_case_analysis 0 [get_ports scan_en]
    # functional capture: the reset synchronizer is in the path
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift: every scan mux selects its chain input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # shift: rst_n drives every flop directly, as the tester holds it
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is constant in every signed-off mode (0 in func, 1 in shift). Left free here, its changes would
    # be timed at the functional period through the synchronizer bypass into every reset pin.
    set_false_path -from [get_ports test_mode]
    # scan_en is left free so that shift paths get hold repair, but it changes only between cycles of the
    # 40 ns test clock, so its setup is bounded by that period and not by the functional one.
    set_max_delay 40.0 -from [get_ports scan_en]
}

# port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 $outputs

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 10.0 $inputs
    set_output_delay {*}$outside -max 10.0 $outputs
} else {
    # front-end stream
    set_input_delay {*}$outside -max 2.9 [get_ports {fe_valid fe_data[*]}]
    set_output_delay {*}$outside -max 2.9 [get_ports fe_ready]

    # corrections to the front end
    set_output_delay {*}$outside -max 3.3 [get_ports {corr_valid corr_data[*]}]

    # report stream
    set_input_delay {*}$outside -max 3.6 [get_ports rpt_ready]
    set_output_delay {*}$outside -max 3.6 [get_ports {rpt_valid rpt_data[*]}]

    # reset and test ports
    set_input_delay {*}$outside -max 2.9 [get_ports {rst_n scan_en test_mode scan_in[*]}]
    set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[*]}]
}
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -min 0.0 $outputs
if {$mode eq "flow"} {
    # Flat timing counts the budgets from the mean arrival over both levels' registers, up to 0.24 ns before
    # this level's own at the fast corner, so the flow repairs input hold against that earlier reference.
    set_input_delay {*}$outside -min -0.3 $inputs
}

# asynchronous reset
if {$mode eq "func"} {
    # rst_n is asserted with no relation to clk and released through the two-stage synchronizer, so its
    # path only needs a bound that keeps the reset net within a cycle. The bound counts the synchronizer's
    # clock latency, as the input delay counts from the tree's mean arrival.
    set_max_delay 7.233 -from [get_ports rst_n] -to [all_registers]
} elseif {$mode eq "flow"} {
    # In the flow rst_n also reaches every reset pin through the test bypass, which is live only in shift, at
    # the shift period. The reset tree itself is still timed from the synchronizer at the functional period.
    set_max_delay 40.0 -from [get_ports rst_n]
}
if {$mode eq "func"} {
    # The synchronizer absorbs a removal miss on release, so rst_n has no hold requirement here. The flow keeps
    # the check, because the test bypass is live there and its removal must be repaired.
    set_false_path -hold -from [get_ports rst_n]
}
