name,figure,value
haddock_obr,bench_release_words_per_cycle,0.966
haddock_obr,bench_reset_flush_held_cases_lost,0
haddock_obr,bench_rest_armed_bursts_beyond,0
haddock_obr,bench_rest_armed_cases_over,0
haddock_obr,bench_rest_armed_worst_case_beyond,0
haddock_obr,bench_throughput_gbps,200
haddock_obr,cell_area_um2,10948.9
haddock_obr,core_area_um2,37486.3
haddock_obr,die_area_um2,39212.5
haddock_obr,excepted_endpoints,1278
haddock_obr,exceptions,12
haddock_obr,hold_slack_ns,0.010877
haddock_obr,max_delays_ns,0.6
haddock_obr,period_ns,0.94117
haddock_obr,power_mw,101.074
haddock_obr,setup_slack_ns,0.00441
haddock_obr,synth_cells,66175
haddock_obr,timed_endpoints,62872
haddock_obr,wire_length_um,542831
