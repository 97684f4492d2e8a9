# constraints without a clock, for make clock-report-selftest
set_load 0.010 [all_outputs]
