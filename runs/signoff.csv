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
pss_search_eco,bench_cycles,82656
pss_search_eco,bench_round_cycles,3330
pss_search_eco,cell_area_um2,701217
pss_search_eco,core_area_um2,1.08063e+06
pss_search_eco,die_area_um2,1.09931e+06
pss_search_eco,excepted_endpoints,0
pss_search_eco,exceptions,4
pss_search_eco,frozen_cells_kept_pct,99.7592
pss_search_eco,hold_slack_ns,0.008912
pss_search_eco,period_ns,7.233
pss_search_eco,power_mw,46.3329
pss_search_eco,setup_slack_ns,-0.154932
pss_search_eco,synth_cells,39757
pss_search_eco,timed_endpoints,20412
pss_search_eco,wire_length_um,2.23652e+06
sync_top,bench_cycles,82656
sync_top,bench_round_cycles,3330
sync_top,cell_area_um2,1.07677e+06
sync_top,core_area_um2,7.97059e+06
sync_top,die_area_um2,8.26398e+06
sync_top,excepted_endpoints,4
sync_top,exceptions,6
sync_top,hold_slack_ns,0.047924
sync_top,hypotheses_per_half_frame,830.27
sync_top,max_delays_ns,7.233
sync_top,period_ns,7.233
sync_top,power_mw,251.35
sync_top,setup_slack_ns,0.0643
sync_top,synth_cells,39108
sync_top,timed_endpoints,37762
sync_top,wire_length_um,5.02866e+06
sync_top_pss_eco,bench_cycles,82656
sync_top_pss_eco,bench_round_cycles,3330
sync_top_pss_eco,cell_area_um2,1.07677e+06
sync_top_pss_eco,core_area_um2,7.97059e+06
sync_top_pss_eco,die_area_um2,8.26398e+06
sync_top_pss_eco,excepted_endpoints,4
sync_top_pss_eco,exceptions,6
sync_top_pss_eco,hold_slack_ns,0.047997
sync_top_pss_eco,hypotheses_per_half_frame,830.27
sync_top_pss_eco,max_delays_ns,7.233
sync_top_pss_eco,period_ns,7.233
sync_top_pss_eco,power_mw,251.912
sync_top_pss_eco,setup_slack_ns,0.0643
sync_top_pss_eco,synth_cells,39108
sync_top_pss_eco,timed_endpoints,37762
sync_top_pss_eco,wire_length_um,5.02866e+06
