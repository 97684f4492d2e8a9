# Sign-off reads this file once for each mode (SIGNOFF_MODE func or shift). The flow reads it with no mode,
# at the functional period and with scan_en and test_mode free, so that shift paths get their hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "pss_search.sdc: unknown mode $mode"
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
    # functional capture: test-only logic stays off
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift: every scan mux selects its chain input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # shift: test-only logic is on, as the tester drives it
    set_case_analysis 1 [get_ports test_mode]
}

# port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $inputs
set_load 0.010 $outputs

# Sign-off drives the clock pin too. The flow, which writes the timing views, leaves the clock undriven, because
# write_timing_model would count that driver into every arc of the views.
if {$mode ne "flow"} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}

# port budgets
# The four copies sit side by side under one spine, so each pin must meet its budget at the nearest and the
# farthest copy. The top gets 70% of the period on both sides. That leaves 7.233 - 5.063 - 0.22 = 1.95 ns inside
# for a pin to its flop, and for peak_ready to the load enable of the peak register.
# Minimum delays are 0, so hold at the pin flops is closed here with no credit for the top's wiring.
set input_max [expr {0.70 * $period}]
set output_max [expr {0.70 * $period}]

# rst_n reaches about 800 flops with asynchronous reset, and peak_ready the load enable of every peak port
# register, so both get more of the period inside. The top drives each from one flop near the centre column,
# and its far partition lies about 3 mm away, which fits in 3.6 and 4.3 ns.
set reset_max [expr {0.50 * $period}]
set ready_max [expr {0.60 * $period}]

# The test controls reach every scan flop and clock gate, and change only at the tester's pace. Sign-off holds them
# by case analysis, and the flow, which leaves them free, gives them the whole period.
set test_inputs [get_ports {scan_en test_mode}]
set data_inputs {}
foreach port $inputs {
    if {[get_name $port] ni {scan_en test_mode rst_n peak_ready}} {
        lappend data_inputs $port
    }
}
set test_max [expr {$mode eq "flow" ? 0.0 : $input_max}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_input_delay {*}$outside -max $test_max $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max $ready_max [get_ports peak_ready]
set_input_delay {*}$outside -min 0.0 [get_ports peak_ready]
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0.0 $outputs
