# Uncertainties longer than any period, so that every checked path fails setup and hold.
set_clock_uncertainty -setup 50.0 [all_clocks]
set_clock_uncertainty -hold 50.0 [all_clocks]
