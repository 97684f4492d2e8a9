name,figure,value
pss_search,bench_cycles,82656
pss_search,bench_round_cycles,3330
pss_search,cell_area_um2,696613
pss_search,core_area_um2,1.08063e+06
pss_search,die_area_um2,1.09931e+06
pss_search,excepted_endpoints,0
pss_search,exceptions,4
pss_search,hold_slack_ns,0.0081
pss_search,period_ns,7.233
pss_search,power_mw,46.1926
pss_search,setup_slack_ns,0.099537
pss_search,synth_cells,39749
pss_search,timed_endpoints,20412
pss_search,wire_length_um,2.19748e+06
